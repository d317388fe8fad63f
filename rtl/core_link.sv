// Core side of the APB crossing. A synchronized request starts the command
// that apb_regs holds: a constant transfer loads the shadow, a table access is
// handed to the addressed x-t port, and a counter fetch returns the three
// event counters. The acknowledge then stays high with its answer held until
// the request falls, and a core reset in between leaves the answer as it is.
// A table read's word arrives one cycle after the port's done, so a table
// access is closed and acknowledged in the cycle after it.
module core_link
  import shama3df_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_table_n,
  input  logic scan_en,

  // crossing from apb_regs
  input  logic cross_request,
  input  command_op_t cross_op,
  input  logic [3:0] cross_superlayer,
  input  logic [8:0] cross_bin,
  input  logic [63:0] cross_wdata,
  input  constants_t cross_constants,
  input  logic [SUPERLAYERS-1:0] cross_superlayer_mask,
  output logic cross_acknowledge,
  output logic [63:0] cross_answer,
  output logic core_ready,
  output logic core_wants_constants,

  // constant shadow
  output constants_t shadow,
  output logic [SUPERLAYERS-1:0] shadow_superlayer_mask,
  output logic shadow_valid,

  // table access
  output logic table_request,
  output logic table_write,
  output logic [3:0] table_superlayer,
  output logic [8:0] table_bin,
  output logic [63:0] table_wdata,
  input  logic table_done,
  input  logic [63:0] table_rdata,

  // event counters
  input  logic count_accepted,
  input  logic count_dropped,
  input  logic count_protocol
);

  logic request;
  logic abandoned;
  logic table_closed;
  logic [2:0][15:0] counts;

  // The request, the handshake, the table request and the counters change
  // only at clock edges, also as rst_core_n is asserted. The synchronizer has
  // no reset, and the rest take the synchronously asserted reset of the SRAM
  // enables. A reset can then never split one command's start between the
  // acknowledge, the answer, the shadow and the table command, or between an
  // x-t port's SRAM enables and the address and data registers.
  sync_2ff #(
    .RESET(0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(cross_request),
    .q(request)
  );

  // Command decode
  logic answered;
  wire start = request && !answered && !cross_acknowledge && !table_request && !table_closed;
  wire load_constants = start && cross_op == OP_CONSTANTS;
  wire fetch_counters = start && cross_op == OP_COUNTERS;
  wire start_table = start && (cross_op == OP_TABLE_WRITE || cross_op == OP_TABLE_READ);
  wire table_finished = table_request && table_done;

  // Handshake
  // A table access whose request fell while it waited for a free slot is
  // still completed, but not acknowledged. The APB side has given it up and
  // may already hold a new command, which must not take this answer.
  // A core reset clears the acknowledge while the APB side may be taking the
  // answer. The answered flag has no reset, like the synchronizer, so it
  // keeps that request from being started again, which would reload the
  // answer, and raises the acknowledge again once the reset has ended.
  always_ff @(posedge clk) begin
    answered <= request && (answered || cross_acknowledge);
  end

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      cross_acknowledge <= 1'b0;
      table_request <= 1'b0;
      table_closed <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (load_constants || fetch_counters)
        cross_acknowledge <= 1'b1;
      else if (table_closed)
        cross_acknowledge <= request && !abandoned;
      else
        cross_acknowledge <= request && (cross_acknowledge || answered);

      if (start_table)
        table_request <= 1'b1;
      else if (table_done)
        table_request <= 1'b0;

      table_closed <= table_finished;

      if (start_table)
        abandoned <= 1'b0;
      else if (table_request && !request)
        abandoned <= 1'b1;
    end
  end

  // Only the addressed x-t port answers, and only while it is asked
  assert property (@(posedge clk) disable iff (!core_ready) table_done |-> table_request);

  // Table command, captured once
  logic command_clk;

  clock_gate u_command_gate (
    .clk(clk),
    .enable(start_table),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    table_write <= cross_op == OP_TABLE_WRITE;
    table_superlayer <= cross_superlayer;
    table_bin <= cross_bin;
    table_wdata <= cross_wdata;
  end

  // Answer
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk(clk),
    .enable(fetch_counters || (table_closed && !table_write)),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (fetch_counters)
      cross_answer <= {15'b0, shadow_valid, counts};
    else
      cross_answer <= table_rdata;
  end

  // Constant shadow
  // The shadow takes the free clock with a load enable, like the sequencer's
  // copy of it. Its registers follow that copy over both bands, where behind
  // one clock gate they would be the latest registers at both corners.
  always_ff @(posedge clk) begin
    if (load_constants) begin
      shadow <= cross_constants;
      shadow_superlayer_mask <= cross_superlayer_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      core_wants_constants <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (load_constants)
        shadow_valid <= 1'b1;
      core_wants_constants <= !shadow_valid && !load_constants;
      core_ready <= 1'b1;
    end
  end

  // Saturating counters: protocol, dropped, accepted
  wire [2:0] increments = {count_protocol, count_dropped, count_accepted};
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(increments != '0 || !rst_table_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_table_n) begin
      counts <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (increments[i] && counts[i] != 16'hFFFF)
          counts[i] <= counts[i] + 16'd1;
      end
    end
  end

endmodule
