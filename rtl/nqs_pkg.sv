// Shared widths and event records of the nqs block
package nqs_pkg;

  localparam int TAG_W = 8;
  localparam int NS_W  = 6;

  // one command ready to dispatch
  typedef struct packed {
    logic [5:0] ns;
    logic [3:0] drive;
    logic [3:0] slot;
    logic [1:0] port;
    logic       has_data;
    logic       data_lane;
    logic [4:0] data_slot;
    logic [4:0] data_flits;
  } enq_t;

  // dispatch information carried with each bank read
  typedef struct packed {
    logic       lane;
    logic [1:0] beat;
    logic [7:0] tag;
    logic [3:0] drive;
    logic [5:0] ns;
    logic       has_data;
    logic [4:0] data_slot;
    logic [4:0] data_flits;
  } rd_meta_t;

endpackage
