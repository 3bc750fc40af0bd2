// Queue bank with free read data

module bank_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  (* anyseq *) logic [127:0] free_data;

  assign rdata = free_data;

endmodule
