// cells that read_liberty leaves out: the clock gate is a statetable, the tap cell has no Liberty entry
module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

reg enable_latch;

always @*
  if (!CLK)
    enable_latch = ENA | SE;

assign GCLK = CLK & enable_latch;

endmodule

module TAPCELL_ASAP7_75t_R ();
endmodule
