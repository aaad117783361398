`timescale 1ns / 1ps

// accesses of one macro, counted at its clock edge
module sbr_macro_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint writes = 0;
  longint reads = 0;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) writes++;
    if (ce_in === 1'b1 && we_in === 1'b0) reads++;
  end

  final $display("macro %m: %0d writes, %0d reads", writes, reads);

endmodule

bind fakeram_256x128 sbr_macro_probe u_macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x64 sbr_macro_probe u_macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));

// The testbench reads the status register into two-state bits, where an
// unknown fail flag would read as a pass, so tap_tdo is watched here.
module sbr_tdo_probe (
  input logic tck,
  input logic trst_n,
  input logic tap_tdo
);

  longint samples = 0;
  longint unknown = 0;

  always @(posedge tck) begin
    if (trst_n === 1'b1) begin
      samples++;
      if ($isunknown(tap_tdo)) unknown++;
    end
  end

  final $display("tdo %m: %0d unknown of %0d samples", unknown, samples);

endmodule

bind sbr_top sbr_tdo_probe u_tdo_probe (.tck(tck), .trst_n(trst_n), .tap_tdo(tap_tdo));
