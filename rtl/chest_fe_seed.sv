// Start states of the slot Gold generators
//
// x2 starts from c_init, and with the jump r = z^N0 mod p2 its state at N0 is
// x2(N0 + q) = sum over i of r_i x2(i + q), for q = 0 to 30. The slots pass one
// after another through four steps: the c_init product, its sum, the 30 further
// bits x2(31) to x2(60), and the AND-XOR array. Only the low 14 bits of the
// product reach c_init, because it is shifted up by 17 bits modulo 2^31.
// The product leaves step 1 as three partial products, which step 2 sums with
// the rest of c_init.

module chest_fe_seed
  import chest_pkg::*;
  import chest_seq_gold_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  input  logic [6:0]            symbol_slot,
  input  logic [3:0]            symbol_number,
  input  fe_slot_t [SLOTS-1:0]  slots,
  input  gold_start_t           gold,
  output logic [SLOTS-1:0]      load,
  output logic [GOLD_BITS-1:0]  load_x1,
  output logic [GOLD_BITS-1:0]  load_x2,
  output logic                  ready,
  output logic                  busy
);

  // 14 n_s + l + 1
  logic [10:0] symbol_term;

  always_ff @(posedge clk) begin
    symbol_term <= {symbol_slot, 4'b0000} - {3'b000, symbol_slot, 1'b0} + 11'(symbol_number) + 11'd1;
  end

  // slots waiting to enter, one a cycle
  logic [SLOTS-1:0] todo;
  logic [1:0]       next_slot;
  logic             next_valid;

  always_comb begin
    next_valid = 1'b0;
    next_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (todo[slot]) begin
        next_valid = 1'b1;
        next_slot = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      todo <= '0;
    end else if (start) begin
      todo <= '1;
    end else if (next_valid) begin
      todo[next_slot] <= 1'b0;
    end
  end

  logic        valid1;
  logic [1:0]  slot1;
  logic [15:0] nid1;
  logic        origin1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= next_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    slot1 <= next_slot;
    nid1 <= slots[next_slot].nid;
    origin1 <= slots[next_slot].origin;
  end

  // step 1: partial products of (14 n_s + l + 1)(2 N_ID + 1)
  logic [13:0] nid_term;
  logic        valid2;
  logic [1:0]  slot2;
  logic [13:0] product_low;
  logic [9:0]  product_middle;
  logic [6:0]  product_high;
  logic [15:0] nid2;
  logic        origin2;

  assign nid_term = {nid1[12:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    slot2 <= slot1;
    product_low <= 14'(symbol_term) * 14'(nid_term[3:0]);
    product_middle <= 10'(symbol_term) * 10'(nid_term[6:4]);
    product_high <= 7'(symbol_term[6:0] * nid_term[13:7]);
    nid2 <= nid1;
    origin2 <= origin1;
  end

  // step 2: c_init
  logic                 valid3;
  logic [1:0]           slot3;
  logic [GOLD_BITS-1:0] initial3;
  logic                 origin3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    slot3 <= slot2;
    initial3 <= {product_low + {product_middle, 4'd0} + {product_high, 7'd0}, nid2, 1'b0};
    origin3 <= origin2;
  end

  // step 3: x2(0) to x2(60)
  logic                       valid4;
  logic [1:0]                 slot4;
  logic [2*GOLD_BITS-2:0]     sequence4;
  logic                       origin4;
  logic [2*GOLD_BITS-2:0]     extended;

  always_comb begin
    extended = '0;
    extended[GOLD_BITS-1:0] = initial3;
    for (int bit_index = 0; bit_index < GOLD_BITS - 1; bit_index++) begin
      extended[bit_index + GOLD_BITS] = extended[bit_index + 3] ^ extended[bit_index + 2]
                                        ^ extended[bit_index + 1] ^ extended[bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    slot4 <= slot3;
    sequence4 <= extended;
    origin4 <= origin3;
  end

  // step 4: jump to N0
  logic [GOLD_BITS-1:0] jump;

  assign jump = origin4 ? JUMP_START : gold.jump;
  assign load_x1 = origin4 ? X1_START : gold.x1;

  always_comb begin
    for (int offset = 0; offset < GOLD_BITS; offset++) begin
      load_x2[offset] = ^(jump & sequence4[offset +: GOLD_BITS]);
    end
  end

  always_comb begin
    load = '0;
    load[slot4] = valid4;
  end

  assign busy = todo != '0 || valid1 || valid2 || valid3 || valid4;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      ready <= 1'b0;
    end else if (valid4 && slot4 == 2'(SLOTS - 1)) begin
      ready <= 1'b1;
    end
  end

endmodule
