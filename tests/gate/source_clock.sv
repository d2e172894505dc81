// Free-running clock source with a start phase.
`timescale 1ps / 100fs

module source_clock #(
  parameter int PERIOD = 1000
) (
  input  int   phase,
  output logic clk
);

  localparam int HIGH = PERIOD / 2;
  localparam int LOW = PERIOD - HIGH;

  initial begin
    clk = 1'b0;
    #1;
    #(phase);
    forever begin
      clk = 1'b1;
      #(HIGH);
      clk = 1'b0;
      #(LOW);
    end
  end

endmodule
