// Scan shift storage models for Verilator

module scan_shift_flop (q, clock, d);
  output reg q;
  input clock;
  input d;

  always @(posedge clock)
    q <= d;
endmodule

module scan_shift_latch (q, enable, d);
  output reg q;
  input enable;
  input d;

  always_latch
    if (enable)
      q = d;
endmodule

// Reset wins over set, as in the kit's altos_dff_sr_0
module scan_shift_flop_set_reset (q, clock, d, set, reset);
  output reg q;
  input clock;
  input d;
  input set;
  input reset;

  always @(posedge clock or posedge set or posedge reset)
    if (reset)
      q <= 1'b0;
    else if (set)
      q <= 1'b1;
    else
      q <= d;
endmodule
