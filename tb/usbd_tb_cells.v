`timescale 1ns/1ps

// behavioural stand-ins for the kit cells that the RTL instantiates,
// used by the project's own simulations only

module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // the latch takes its value late in the time step, after the flops that
  // share its clock edge have sampled, as the cell does
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx5_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // the latch takes its value late in the time step, after the flops that
  // share its clock edge have sampled, as the cell does
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx2_ASAP7_75t_SL (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_SL (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
