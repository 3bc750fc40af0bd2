// HopID table with free read data

module table_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  (* anyseq *) logic [27:0] free_data;

  assign rdata = free_data;

endmodule
