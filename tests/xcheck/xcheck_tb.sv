// Four-state bench: control outputs must be known after both resets
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.86;
  localparam real APB_PERIOD = 20.0;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic seg_valid = 1'b0;
  logic [63:0] seg_data = '0;
  wire trk_valid;
  wire [63:0] trk_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  shama3df dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  // Monitors
  bit checking = 1'b0;
  int core_edges = 0;
  int apb_edges = 0;
  int unknowns = 0;
  int results = 0;

  task automatic unknown(input string name, input logic value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("%t: %s is %b", $realtime, name, value);
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(trk_valid))
        unknown("trk_valid", trk_valid);
      else if (trk_valid)
        results++;
    end
  end

  always @(posedge clk_apb) begin
    if (checking) begin
      apb_edges++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", apb_pslverr);
    end
  end

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      waited++;
      @(posedge clk_apb);
    end
    if (waited >= APB_WAIT_LIMIT)
      $display("%t: APB transfer at 0x%03h never ended (apb_pready %b)", $realtime, address, apb_pready);
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic west_word(input logic [63:0] word);
    @(negedge clk_core);
    seg_valid = 1'b1;
    seg_data = word;
    @(negedge clk_core);
    seg_valid = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // One empty event and one with a single candidate and no segments
  task automatic events();
    west_word(64'h4000_0000_0000_0000);
    core_cycles(48);
    west_word(64'h4100_0000_0000_0000);
    west_word(64'h8012_3456_0000_0100);
    west_word(64'hC000_0000_0000_0000);
    west_word(64'hD000_0000_0000_0000);
    west_word(64'hE000_0000_0000_0000);
    core_cycles(200);
  endtask

  task automatic apb_traffic();
    apb_transfer(1'b0, 16'h000, '0);
    apb_transfer(1'b0, 16'h004, '0);
    apb_transfer(1'b1, 16'h010, 32'h0000_0040);
    apb_transfer(1'b1, 16'h014, 32'h1010_1010);
    apb_transfer(1'b1, 16'h018, 32'h0000_0008);
    apb_transfer(1'b1, 16'h01C, 32'h0000_0000);
    apb_transfer(1'b1, 16'h020, 32'h0000_0001);
    apb_transfer(1'b1, 16'h030, 32'h0000_0005);
    apb_transfer(1'b1, 16'h034, 32'h0028_0000);
    apb_transfer(1'b1, 16'h038, 32'h0000_2800);
    apb_transfer(1'b1, 16'h03C, 32'h0000_0001);
    apb_transfer(1'b1, 16'h03C, 32'h0000_0000);
    apb_transfer(1'b0, 16'h040, '0);
    apb_transfer(1'b0, 16'h050, '0);
    apb_transfer(1'b0, 16'h05C, '0);
    apb_transfer(1'b0, 16'h100, '0);
  endtask

  // Both resets overlap at power-up and are released apart, then each is
  // applied alone once more in mid-traffic. The odd delays keep the reset
  // edges away from the edges of both clocks.
  initial begin
    // From a random start state the registers mean nothing before the first
    // reset, so such a run holds both resets from time zero.
    if ($test$plusargs("reset_from_start")) begin
      rst_core_n = 1'b0;
      rst_apb_n = 1'b0;
    end
    core_cycles(4);
    rst_apb_n = 1'b0;
    #13.7;
    rst_core_n = 1'b0;
    core_cycles(6);
    rst_apb_n = 1'b1;
    #9.3;
    rst_core_n = 1'b1;
    checking = 1'b1;

    core_cycles(8);
    apb_traffic();
    events();

    #5.2;
    rst_core_n = 1'b0;
    core_cycles(3);
    rst_core_n = 1'b1;
    apb_traffic();
    events();

    #2.9;
    rst_apb_n = 1'b0;
    core_cycles(5);
    rst_apb_n = 1'b1;
    apb_traffic();
    events();

    $display("xcheck: %0d clk_core and %0d clk_apb edges sampled, %0d result words, %0d unknown control values",
             core_edges, apb_edges, results, unknowns);
    if (unknowns)
      $fatal(1, "xcheck: control outputs unknown after reset");
    if (!results)
      $fatal(1, "xcheck: no result word seen, the run did not reach the east port");
    $display("xcheck: pass");
    $finish;
  end

endmodule
