// Pilot queue of the front end
//
// Pilots wait here at a symbol's start while the Gold generators are loaded.
// The oldest pilot always sits in entry 0, so descrambling starts from a flop.
// A pilot that arrived before the match was known has no slot yet. It always
// lies in RB 0, so it is resolved from group 0 of each slot when the match
// arrives.

module chest_fe_queue
  import chest_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  push,
  input  logic [127:0]          push_data,
  input  logic [PILOT_BITS-1:0] push_index,
  input  logic [SLOTS-1:0]      push_member,
  input  logic [SLOTS-1:0]      push_segment,
  input  logic                  push_unknown,
  input  logic                  push_rb_start,
  input  logic                  push_last,
  input  logic                  resolve,
  input  logic [SLOTS-1:0]      resolve_member,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [127:0]          head_data,
  output logic [PILOT_BITS-1:0] head_index,
  output logic [SLOTS-1:0]      head_member,
  output logic [SLOTS-1:0]      head_segment,
  output logic                  head_last
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [PILOT_BITS-1:0] index;
    logic [SLOTS-1:0]      member;
    logic [SLOTS-1:0]      segment;
    logic                  unknown;
    logic                  rb_start;
    logic                  last;
  } tag_t;

  logic [2:0]               count;
  logic [2:0]               write_index;
  logic [DEPTH-1:0][127:0]  data;
  tag_t [DEPTH-1:0]         tag;
  tag_t                     push_tag;

  assign write_index = count - 3'(pop);
  assign push_tag = '{index: push_index, member: push_member, segment: push_segment,
                      unknown: push_unknown, rb_start: push_rb_start, last: push_last};

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      count <= '0;
    end else begin
      count <= write_index + 3'(push);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         data_clock;
    logic         load;
    logic         shift;
    logic [127:0] value;
    tag_t         next_tag;
    tag_t         stored;

    assign load = push && write_index == entry;
    assign shift = pop && entry + 1 < count;

    if (entry < DEPTH - 1) begin : g_shift
      assign next_tag = load ? push_tag : shift ? tag[entry + 1] : tag[entry];
    end else begin : g_last
      assign next_tag = load ? push_tag : tag[entry];
    end

    chest_clock_gate u_data_gate (
      .clk,
      .enable(load | shift | reset),
      .test_enable(scan_en),
      .gated_clock(data_clock)
    );

    // Odd entries hold the pilot inverted, so that a shift loads each entry
    // from the inverted output of the one above without an inverter.
    localparam logic [127:0] POLARITY = entry % 2 == 1 ? '1 : '0;
    logic [127:0] stored_data;

    if (entry < DEPTH - 1) begin : g_data
      always_ff @(posedge data_clock) begin
        stored_data <= (load ? push_data : data[entry + 1]) ^ POLARITY;
      end
    end else begin : g_tail
      always_ff @(posedge data_clock) begin
        stored_data <= push_data ^ POLARITY;
      end
    end

    assign value = stored_data ^ POLARITY;

    // a pilot of RB 0 starts a segment only on subcarrier 1
    always_ff @(posedge clk) begin
      stored <= next_tag;
      if (resolve && next_tag.unknown) begin
        stored.member <= resolve_member;
        stored.segment <= next_tag.rb_start ? resolve_member : '0;
        stored.unknown <= 1'b0;
      end
    end

    assign data[entry] = value;
    assign tag[entry] = stored;
  end

  assign head_valid = count != '0;
  assign head_data = data[0];
  assign head_index = tag[0].index;
  assign head_member = tag[0].member;
  assign head_segment = tag[0].segment;
  assign head_last = tag[0].last;

  // Assertions start once the synchronized reset has been high on three edges
  // in a row. From a random start the synchronizer can give a shorter pulse
  // first, which leaves registers behind the clock gates unreset.
  logic [1:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[0], reset};
    if (reset && reset_edges == 2'b11) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(push && write_index == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(pop && count == '0));

endmodule
