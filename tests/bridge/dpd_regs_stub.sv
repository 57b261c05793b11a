// Clk side of the register file as the bridge sees it, answering with data made from the tag.
module dpd_regs_stub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_busy,     // refuse TABLE_DATA accesses
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        reg_table_read,
  output logic [31:0] table_rdata,
  output logic        table_held,     // the bridge holds table_rdata at this edge
  output logic [31:0] table_tag
);

  localparam logic [9:0]  ADDR_TABLE_DATA = 10'h009;
  localparam logic [9:0]  ADDR_UNLISTED   = 10'h3FF;
  localparam logic [31:0] TABLE_MARK      = 32'h5A5A_0000;

  logic       hit_table_data;
  logic [1:0] stage;

  // DECODE
  assign hit_table_data = reg_addr == ADDR_TABLE_DATA;
  assign reg_table_read = hit_table_data && !reg_write && !table_busy;
  assign reg_error      = (reg_addr == ADDR_UNLISTED) || (hit_table_data && table_busy);
  assign reg_rdata      = ~reg_wdata;

  // TABLE READ PIPELINE
  // A read taken at edge e offers its word for edge e + 3 alone and an
  // unknown before and after, so a bridge that holds the word at another
  // edge ends the transfer with unknown data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'd0;
    end else if (reg_access && reg_table_read) begin
      stage     <= 2'd1;
      table_tag <= reg_wdata;
    end else if (stage != 2'd0) begin
      stage <= stage + 2'd1;
    end
  end

  assign table_held  = stage == 2'd3;
  assign table_rdata = table_held ? (table_tag ^ TABLE_MARK) : 'x;

endmodule
