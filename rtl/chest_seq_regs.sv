// Clock-domain registers behind the request and acknowledge handshake
//
// A request is performed once, in the first cycle in which the synchronized
// request is high and neither a reset of the APB side, a symbol match nor an
// engine is in progress. Each write is checked against the enable and busy
// state of that cycle. The acknowledge follows one cycle later, or after the
// Gold offset engine for a CARRIER write, and drops with the request.

module chest_seq_regs
  import chest_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        apb_reset,
  input  logic                        scan_en,
  input  logic                        request_sync,
  input  reg_request_t                request_data,
  output logic                        acknowledge,
  output reg_response_t               response_data,
  input  logic                        hold,
  input  logic [CONTEXTS-1:0]         busy,
  input  logic                        datapath_idle,
  output logic [CONTEXTS-1:0]         enable,
  input  logic [CONTEXTS-1:0]         refused_set,
  output carrier_cfg_t [CARRIERS-1:0] carrier_cfg,
  output context_cfg_t [CONTEXTS-1:0] context_cfg,
  output thresholds_t                 thresholds,
  output coef_write_t                 coef_write,
  output logic                        coef_write_valid,
  output logic                        gold_start,
  output logic [1:0]                  gold_carrier,
  output logic [11:0]                 gold_offset,
  input  logic                        gold_busy,
  output logic [CONTEXTS-1:0]         rows_request
);

  logic [11:0] address;
  logic [31:0] data;
  logic        write;

  assign address = request_data.address;
  assign data = request_data.data;
  assign write = request_data.write;

  // handshake
  logic served;
  logic perform;
  logic carrier_accept;

  assign perform = request_sync && !acknowledge && !served && !apb_reset && !hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      served <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      served <= request_sync && (served || perform);
      acknowledge <= request_sync && !apb_reset
                     && ((perform && !carrier_accept) || (served && !gold_start && !gold_busy));
    end
  end

  // address decode
  logic       hit_enable;
  logic       hit_refused;
  logic       hit_carrier;
  logic       hit_threshold;
  logic       hit_coef_address;
  logic       hit_coef_data;
  logic       hit_context;
  logic [3:0] context_index;
  logic [2:0] context_field;
  logic       mapped;

  assign hit_enable = address == 12'h008;
  assign hit_refused = address == 12'h00c;
  assign hit_carrier = address[11:4] == 8'h02 && address[1:0] == 2'b00;
  assign hit_threshold = address[11:4] == 8'h04 && address[1:0] == 2'b00;
  assign hit_coef_address = address == 12'h050;
  assign hit_coef_data = address == 12'h060;
  assign context_index = {address[9], address[7:5]};
  assign context_field = address[4:2];
  assign hit_context = address[11:10] == 2'b00 && address[1:0] == 2'b00
                       && (address[9:8] == 2'b01 || (address[9:8] == 2'b10 && !address[7]))
                       && context_field <= 3'd4;
  assign mapped = hit_enable || hit_refused || hit_carrier || hit_threshold
                  || hit_coef_address || hit_coef_data || hit_context;

  // write rules
  logic all_idle;
  logic context_free;
  logic refuse;
  logic accept;
  logic [15:0] free_contexts;

  // The index has 16 values for 12 contexts. The unused ones come with no
  // hit_context and read zero here.
  assign all_idle = enable == '0 && busy == '0;
  assign free_contexts = 16'(~enable & ~busy);
  assign context_free = free_contexts[context_index];
  assign refuse = write && (((hit_carrier || hit_threshold) && !all_idle)
                            || (hit_context && !context_free)
                            || (hit_coef_data && !datapath_idle));
  assign accept = perform && write && mapped && !refuse;

  // the engine starts a cycle later, from the written register
  assign carrier_accept = accept && hit_carrier;

  always_ff @(posedge clk) begin
    if (reset) begin
      gold_start <= 1'b0;
    end else begin
      gold_start <= carrier_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (carrier_accept) begin
      gold_carrier <= address[3:2];
    end
  end

  assign gold_offset = carrier_cfg[gold_carrier].offset;

  always_comb begin
    rows_request = '0;
    if (accept && hit_context) begin
      rows_request[context_index] = 1'b1;
    end
    if (carrier_accept) begin
      rows_request = '1;
    end
  end

  // read data
  logic [31:0]  read_data;
  context_cfg_t read_context;
  carrier_cfg_t read_carrier;
  logic [7:0]   coef_address;
  logic [CONTEXTS-1:0] refused;
  context_cfg_t [15:0] context_table;

  always_comb begin
    context_table = '0;
    context_table[CONTEXTS-1:0] = context_cfg;
  end

  assign read_context = context_table[context_index];
  assign read_carrier = carrier_cfg[address[3:2]];

  always_comb begin
    read_data = '0;
    if (hit_enable) begin
      read_data[CONTEXTS-1:0] = enable;
    end
    if (hit_refused) begin
      read_data[CONTEXTS-1:0] = refused;
    end
    if (hit_carrier) begin
      read_data = {8'd0, read_carrier.mu, 1'b0, read_carrier.rbs, read_carrier.offset};
    end
    if (hit_threshold) begin
      case (address[3:2])
        2'd0: read_data = thresholds.lag1;
        2'd1: read_data = {8'd0, thresholds.lag2};
        2'd2: read_data = {thresholds.snr[1], thresholds.snr[0]};
        default: read_data = {16'd0, thresholds.snr[2]};
      endcase
    end
    if (hit_coef_address) begin
      read_data[7:0] = coef_address;
    end
    if (hit_context) begin
      case (context_field)
        3'd0: read_data = {8'd0, read_context.cov_shift, read_context.average_shift, 2'd0,
                           read_context.origin, read_context.contiguous, read_context.bundle,
                           read_context.duration, read_context.first_symbol, read_context.coreset,
                           read_context.carrier};
        3'd1: read_data = read_context.groups[31:0];
        3'd2: read_data = {18'd0, read_context.groups[GROUPS-1:32]};
        3'd3: read_data = {16'd0, read_context.nid};
        default: read_data = {12'd0, read_context.slot_offset, 3'd0, read_context.period_five,
                              read_context.period_exp};
      endcase
    end
  end

  // response, held until the next access
  logic response_clock;

  chest_clock_gate u_response_gate (
    .clk,
    .enable(perform),
    .test_enable(scan_en),
    .gated_clock(response_clock)
  );

  // The response has no reset and keeps its word through rst_n. An
  // acknowledge given just before the reset still reaches the APB side until
  // its own copy of the reset arrives, two pclk edges later, and the APB side
  // takes the word as held data, so it must not change under that edge.
  always_ff @(posedge response_clock) begin
    response_data.error <= !mapped || refuse;
    response_data.data <= write || !mapped ? 32'd0 : read_data;
  end

  // enables and refusals
  always_ff @(posedge clk) begin
    if (reset || apb_reset) begin
      enable <= '0;
    end else if (accept && hit_enable) begin
      enable <= data[CONTEXTS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refused <= '0;
    end else begin
      refused <= (refused & ~(accept && hit_refused ? data[CONTEXTS-1:0] : '0)) | refused_set;
    end
  end

  // carrier registers
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_carrier
    logic         carrier_clock;
    logic         carrier_write;
    carrier_cfg_t value;

    assign carrier_write = carrier_accept && address[3:2] == carrier;

    chest_clock_gate u_carrier_gate (
      .clk,
      .enable(carrier_write | reset),
      .test_enable(scan_en),
      .gated_clock(carrier_clock)
    );

    always_ff @(posedge carrier_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value.offset <= data[11:0];
        value.rbs <= data[20:12];
        value.mu <= data[23:22];
      end
    end

    assign carrier_cfg[carrier] = value;
  end

  // set selection thresholds, one clock gate a register
  logic [3:0] threshold_clock;

  for (genvar register = 0; register < 4; register++) begin : g_threshold
    chest_clock_gate u_threshold_gate (
      .clk,
      .enable((accept && hit_threshold && address[3:2] == register) | reset),
      .test_enable(scan_en),
      .gated_clock(threshold_clock[register])
    );
  end

  logic [31:0] lag1;
  logic [23:0] lag2;
  logic [31:0] snr_low;
  logic [15:0] snr_high;

  always_ff @(posedge threshold_clock[0]) begin
    lag1 <= reset ? '0 : data;
  end

  always_ff @(posedge threshold_clock[1]) begin
    lag2 <= reset ? '0 : data[23:0];
  end

  always_ff @(posedge threshold_clock[2]) begin
    snr_low <= reset ? '0 : data;
  end

  always_ff @(posedge threshold_clock[3]) begin
    snr_high <= reset ? '0 : data[15:0];
  end

  assign thresholds = {lag1, lag2, snr_high, snr_low};

  // context registers, one clock gate a register
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic [4:0]        field_clock;
    logic [21:0]       setup;
    logic [31:0]       groups_low;
    logic [GROUPS-33:0] groups_high;
    logic [15:0]       nid;
    logic [16:0]       occasion;

    for (genvar field = 0; field < 5; field++) begin : g_field
      chest_clock_gate u_field_gate (
        .clk,
        .enable((accept && hit_context && context_index == index && context_field == field) | reset),
        .test_enable(scan_en),
        .gated_clock(field_clock[field])
      );
    end

    always_ff @(posedge field_clock[0]) begin
      setup <= reset ? '0 : {data[23:16], data[13:0]};
    end

    always_ff @(posedge field_clock[1]) begin
      groups_low <= reset ? '0 : data;
    end

    always_ff @(posedge field_clock[2]) begin
      groups_high <= reset ? '0 : data[GROUPS-33:0];
    end

    always_ff @(posedge field_clock[3]) begin
      nid <= reset ? '0 : data[15:0];
    end

    always_ff @(posedge field_clock[4]) begin
      occasion <= reset ? '0 : {data[19:8], data[4:0]};
    end

    always_comb begin
      context_cfg[index].carrier = setup[1:0];
      context_cfg[index].coreset = setup[3:2];
      context_cfg[index].first_symbol = setup[7:4];
      context_cfg[index].duration = setup[9:8];
      context_cfg[index].bundle = setup[11:10];
      context_cfg[index].contiguous = setup[12];
      context_cfg[index].origin = setup[13];
      context_cfg[index].average_shift = setup[17:14];
      context_cfg[index].cov_shift = setup[21:18];
      context_cfg[index].groups = {groups_high, groups_low};
      context_cfg[index].nid = nid;
      context_cfg[index].period_exp = occasion[3:0];
      context_cfg[index].period_five = occasion[4];
      context_cfg[index].slot_offset = occasion[16:5];
    end
  end

  // coefficient words, broadcast to every lane's table
  logic       coef_clock;
  logic       coef_accept;
  logic [7:0] coef_write_address;

  assign coef_accept = accept && hit_coef_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_address <= '0;
      coef_write_valid <= 1'b0;
    end else begin
      coef_write_valid <= coef_accept;
      if (accept && hit_coef_address) begin
        coef_address <= data[7:0];
      end else if (coef_accept) begin
        coef_address <= coef_address + 8'd1;
      end
    end
  end

  chest_clock_gate u_coef_gate (
    .clk,
    .enable(coef_accept | reset),
    .test_enable(scan_en),
    .gated_clock(coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    if (reset) begin
      coef_write_address <= '0;
    end else begin
      coef_write_address <= coef_address;
    end
  end

  // The word is written straight from the request, which the APB side holds
  // until the acknowledge returns, some cycles after the lanes have written it.
  assign coef_write.address = coef_write_address;
  assign coef_write.data = {data, request_data.coef_low};

endmodule
