// Pilot buffer: two halves of four 256x128 macros
//
// Pilot j of a symbol lies in macro j mod 4 of its half at address j div 4.
// The pilot stream writes and the window unit reads, each macro enabled only
// when it is accessed. Each macro registers its own word and holds zero when
// it was not read, so the read word is the OR of the eight registers, and a
// cycle without a read gives zero, which the window unit broadcasts past a
// segment's end. A read that meets a write on the same macro is not
// performed, because the write cannot wait, and it is flagged with its data
// two cycles later so that the window unit repeats it.

module chest_pbuf
  import chest_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  fetch_next,
  input  logic                  write,
  input  logic                  write_half,
  input  logic [PILOT_BITS-1:0] write_index,
  input  logic [127:0]          write_data,
  input  logic                  read,
  input  logic                  read_half,
  input  logic [PILOT_BITS-1:0] read_index,
  output logic [127:0]          read_data,
  output logic                  read_miss
);

  localparam int MACROS = 8;

  logic gated_clock;
  logic enable_next;

  logic [2:0]                       write_macro;
  logic [2:0]                       read_macro;
  logic                             miss;
  logic [1:0]                       missed;
  logic [MACROS-1:0][127:0]         macro_data;

  assign enable_next = fetch_next | read | missed != '0;

  chest_root_gate u_root_gate (
    .clk,
    .reset,
    .enable_next,
    .test_enable(scan_en),
    .gated_clock
  );

  assign write_macro = {write_half, write_index[1:0]};
  assign read_macro = {read_half, read_index[1:0]};
  assign miss = read && write && read_macro == write_macro;

  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = write && write_macro == index;
    assign read_hit = read && read_macro == index;

    chest_ram_256x128 u_ram (
      .clk,
      .reset,
      .scan_en,
      .enable(write_hit | read_hit),
      .write(write_hit),
      .address(write_hit ? write_index[PILOT_BITS-1:2] : read_index[PILOT_BITS-1:2]),
      .write_data,
      .read_data(macro_data[index])
    );
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      missed <= '0;
    end else begin
      missed[0] <= miss;
      missed[1] <= missed[0];
    end
  end

  // read word, two cycles after the read
  always_comb begin
    read_data = '0;
    for (int index = 0; index < MACROS; index++) begin
      read_data |= macro_data[index];
    end
  end

  assign read_miss = missed[1];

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

  // a read needs the root enable in the cycle before
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    read |-> $past(enable_next | reset));

  // the window unit reads only pilots that the stream has already written
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(miss && read_index == write_index));
    end
  end

endmodule
