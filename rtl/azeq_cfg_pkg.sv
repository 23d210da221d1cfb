package azeq_cfg_pkg;

  localparam int CONFIG_BITS = 227;
  localparam int STATUS_BITS = 225;
  localparam int RING_BITS   = CONFIG_BITS + STATUS_BITS;

  // configuration fields
  localparam int TAP_SHIFT_LSB       = 0;
  localparam int POWER_THRESHOLD_LSB = 4;
  localparam int SMOOTH_SHIFT_LSB    = 25;
  localparam int FIT_ENABLE_BIT      = 29;
  localparam int MANUAL_ENABLE_LSB   = 30;
  localparam int STATUS_CLEAR_BIT    = 34;
  localparam int MANUAL_LSB          = 35;

  localparam logic [47:0] MANUAL_IDENTITY = {16'd0, 16'd0, 16'd16384};

  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {
    {4{MANUAL_IDENTITY}},
    1'b0,
    4'd0,
    1'b1,
    4'd2,
    21'd0,
    4'd4
  };

endpackage
