// SRAM writes of the table commands, bound into xt_port

module table_write_monitor #(
  parameter int SUPERLAYER = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        table_request,
  input logic        table_write,
  input logic [3:0]  table_superlayer,
  input logic [8:0]  table_bin,
  input logic [63:0] table_wdata,
  input logic        sram_enable,
  input logic        sram_write,
  input logic [8:0]  sram_address,
  input logic [63:0] sram_wdata
);

  int reset_edges = 0;
  bit judging = 1'b0;
  bit requested = 1'b0;
  bit command_open = 1'b0;
  bit command_write = 1'b0;
  logic [8:0] command_bin = '0;
  logic [63:0] command_word = '0;
  int writes = 0;

  always @(posedge clk) begin
    // new command, on this table or another
    if (table_request === 1'b1 && !requested) begin
      command_open = 1'b1;
      command_write = table_superlayer == 4'(SUPERLAYER) && table_write === 1'b1;
      command_bin = table_bin;
      command_word = table_wdata;
      writes = 0;
    end

    // SRAM writes
    if (judging && sram_enable === 1'b1 && sram_write === 1'b1) begin
      writes++;
      if (!command_write)
        $error("SRAM write to bin %0d of table %0d without a table write command", sram_address, SUPERLAYER);
      else if (writes > 1)
        $error("one table write command wrote table %0d %0d times", SUPERLAYER, writes);
      else if (sram_address !== command_bin || sram_wdata !== command_word)
        $error("table write command for bin %0d wrote bin %0d with %h in place of %h",
               command_bin, sram_address, sram_wdata, command_word);
    end

    // A command that a core reset cuts may have written or not.
    if (command_open && requested && table_request !== 1'b1) begin
      if (rst_n === 1'b1 && command_write && writes != 1)
        $error("table write command ended after %0d SRAM writes", writes);
      command_open = 1'b0;
    end
    requested = table_request === 1'b1;

    // The SRAM enables take the reset at the third edge of a core reset, so
    // the pins are judged only from the edge after it.
    if (rst_n === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 3)
      judging = 1'b1;
  end

endmodule

bind xt_port table_write_monitor #(
  .SUPERLAYER(SUPERLAYER)
) u_table_write_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .table_request(table_request),
  .table_write(table_write),
  .table_superlayer(table_superlayer),
  .table_bin(table_bin),
  .table_wdata(table_wdata),
  .sram_enable(u_sram.enable),
  .sram_write(u_sram.write),
  .sram_address(u_sram.address),
  .sram_wdata(u_sram.wdata)
);
