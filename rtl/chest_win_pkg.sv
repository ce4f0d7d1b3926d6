// Window unit types

package chest_win_pkg;

  // one filter segment found by the walker
  typedef struct packed {
    logic       empty;
    logic       symbol_first;
    logic       symbol_last;
    logic       last;
    logic [1:0] slot;
    logic [8:0] first_rb;
    logic [8:0] rbs;
    logic [9:0] first_pilot;
  } win_segment_t;

  // a pilot read on its way to the broadcast
  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       bank;
    logic       preload;
    logic [2:0] position;
  } win_fetch_t;

endpackage
