// Shift bench for the stitched netlist: flushes a marked pattern through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MARKER_START = 32;
  localparam int TAIL = 48;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire trk_valid;
  wire [63:0] trk_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  shama3df dut (
    .clk_core(shift_clock),
    .clk_apb(shift_clock),
    .rst_core_n(1'b1),
    .rst_apb_n(1'b1),
    .seg_valid(1'b0),
    .seg_data(64'd0),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Pattern bit of each chain, 1100 repeating with a 16-bit marker that
  // carries the chain number, so a chain that is a few bits long or short or
  // crossed with another one does not line up
  function automatic logic pattern(int chain, int cycle);
    logic [15:0] marker;
    marker = {4'b1110, 4'(chain), 8'b0101_1001};
    if (cycle >= MARKER_START && cycle < MARKER_START + 16)
      return marker[15 - (cycle - MARKER_START)];
    return cycle % 4 < 2;
  endfunction

  int lengths [CHAINS];
  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        $fatal(1, "scan shift: chain lengths missing");
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Inputs change on the falling edge, outputs are read just before the
    // next one, after the rising edge that moved the chain.
    for (int cycle = 0; cycle < longest + MARKER_START + 16 + TAIL; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - lengths[chain];
        if (source >= 0 && source < MARKER_START + 16 + TAIL) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern(chain, source)) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], pattern(chain, source), source);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s chain %0d: %0d registers, %0d bits compared, %0d wrong",
               mismatches[chain] || !compared[chain] ? "FAIL" : "PASS",
               chain, lengths[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] || !compared[chain])
        failed++;
    end
    if (failed)
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
