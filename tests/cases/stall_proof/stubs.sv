// Memory and clock-gate stand-ins for the proofs

// Read data of any value in every cycle
module ism_sram_256x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  (* anyseq *) logic [63:0] value;
  assign rdata = value;
endmodule

module ism_sram_256x32 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);
  (* anyseq *) logic [31:0] value;
  assign rdata = value;
endmodule

module ism_sram_64x256 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
  (* anyseq *) logic [255:0] value;
  assign rdata = value;
endmodule

// An open gate, so that gated registers load in every cycle
module ism_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
  assign gclk = clk;
endmodule
