module usbd_macro_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The gate drives one SRAM clock pin of 25 fF with no tree behind it, so
  // it is sized for the clock slew limit there.
  ICGx5_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
