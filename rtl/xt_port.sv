// x-t port of one superlayer. It holds the superlayer's drift time of every
// lane in each of the four contexts. In each slot it subtracts the phase's T0
// from the drift time of lane (SUPERLAYER + slot) mod LANES, clips the result
// to the table, reads the bin and interpolates, so the read bus is valid three
// cycles after the SRAM address, and APB table commands are served in free
// slots. A stereo superlayer reads only in the third iteration, and its read
// bus holds the last read's result through the first two.
module xt_port
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES,
  parameter int SUPERLAYER = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_table_n,
  input  logic               scan_en,

  // loading
  input  logic               load_clear,
  input  logic               load_hit,
  input  logic [1:0]         load_context,
  input  logic [2:0]         load_lane,
  input  logic               load_present,
  input  logic               load_lr,
  input  logic [8:0]         load_drift,

  // schedule
  input  logic               ahead_valid,
  input  logic               ahead_final,
  input  logic [1:0]         ahead_context,
  input  logic [2:0]         ahead_slot,
  input  logic               ahead_free,
  input  logic [1:0]         tag_phase,
  input  logic signed [15:0] t0_phase [3],

  // table commands
  input  logic               table_request,
  input  logic               table_write,
  input  logic [3:0]         table_superlayer,
  input  logic [8:0]         table_bin,
  input  logic [63:0]        table_wdata,
  output logic               table_done,
  output logic [63:0]        table_rdata,

  // read bus
  output logic [16:0]        xt_distance,
  output logic [15:0]        xt_velocity,
  output logic               xt_saturated
);

  // context storage, one gated register per context and lane
  logic [10:0] stored [CONTEXTS][LANES];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic write_enable;
      logic entry_clk;
      logic [10:0] entry;

      assign write_enable = load_context == 2'(c) && (load_clear || (load_hit && load_lane == 3'(l)));

      clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      // A header clears the present bits, so lanes without a record give no hits.
      always_ff @(posedge entry_clk) begin
        entry <= {load_hit && load_present, load_lr, load_drift};
      end

      assign stored[c][l] = entry;
    end
  end

  // slot's hit, one cycle ahead
  localparam int FIRST_LANE = SUPERLAYER % LANES;

  logic [3:0] lane_sum;
  logic [2:0] ahead_lane;
  logic present;
  logic lr;
  logic [8:0] drift;

  assign lane_sum = 4'(FIRST_LANE) + {1'b0, ahead_slot};
  assign ahead_lane = 32'(lane_sum) >= LANES ? 3'(32'(lane_sum) - LANES) : lane_sum[2:0];

  logic [10:0] ahead_entry;

  always_comb begin
    ahead_entry = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int l = 0; l < LANES; l++) begin
        if (ahead_context == 2'(c) && ahead_lane == 3'(l)) begin
          ahead_entry = stored[c][l];
        end
      end
    end
  end

  // Only the z fit takes stereo distances, and only in the third iteration.
  logic lane_read;
  logic hit_clk;

  assign lane_read = ahead_valid && (!STEREO[SUPERLAYER] || ahead_final);

  clock_gate u_hit_gate (
    .clk(clk),
    .enable(lane_read),
    .test_enable(scan_en),
    .gated_clk(hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    {present, lr, drift} <= ahead_entry;
  end

  // lane read valid, address cycle to read bus
  logic [2:0] lane_read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_read_stage <= '0;
    else
      lane_read_stage <= {lane_read_stage[1:0], lane_read};
  end

  // corrected time, clip, bin and fraction
  logic signed [15:0] phase_t0;
  logic signed [17:0] drift_time;
  logic signed [17:0] t0;
  logic signed [17:0] corrected;
  logic below;
  logic above;
  logic [14:0] clipped;
  logic [8:0] lane_bin;

  assign drift_time = {3'b000, drift, 6'b000000};
  assign phase_t0 = tag_phase == 2'd2 ? t0_phase[2] : tag_phase == 2'd1 ? t0_phase[1] : t0_phase[0];
  assign t0 = {{2{phase_t0[15]}}, phase_t0};
  assign corrected = drift_time - t0;
  assign below = corrected[17];
  assign above = !corrected[17] && corrected[16:15] != 2'b00;
  assign clipped = below ? 15'd0 : above ? 15'h7fff : corrected[14:0];
  assign lane_bin = clipped[14:6];

  // table command
  logic issue;
  logic [1:0] table_step;
  logic table_busy;

  assign table_busy = table_step != 2'b00 || table_done;
  assign issue = table_request && table_superlayer == 4'(SUPERLAYER) && !table_busy && ahead_free;

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      table_step <= '0;
      table_done <= 1'b0;
    end else begin
      table_step <= {table_step[0], issue};
      table_done <= table_step[1];
    end
  end

  // SRAM pins
  // Every source of issue takes the synchronously asserted reset, like the
  // enable flip-flops, so the enables and the gate of the address and data
  // registers always sample the same issue. A reset asserted during a table
  // write then only stops the write at a clock edge.
  logic sram_enable;
  logic sram_write;
  logic table_select;
  logic [8:0] table_address;
  logic [63:0] write_data;
  logic [8:0] sram_address;
  logic [63:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      table_select <= 1'b0;
    end else begin
      sram_enable <= lane_read || issue;
      sram_write <= issue && table_write;
      table_select <= issue;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    table_address <= table_bin;
    write_data <= table_wdata;
  end

  assign sram_address = table_select ? table_address : lane_bin;

  // The write pin also needs the address select. A core reset asserted just
  // before an edge can leave the two flip-flops with different values, and a
  // write must then never go to a lane read's address.
  logic sram_write_pin;

  assign sram_write_pin = sram_write && table_select;

  xt_sram u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write_pin),
    .address(sram_address),
    .wdata(write_data),
    .rdata(sram_rdata)
  );

  // capture at the macro outputs
  // The macro's outputs change only after a read, so the capture register
  // is clocked in the cycle after one and still follows them exactly. Its D
  // pins stay straight on the macro, because the read path binds.
  logic read_done;
  logic capture_clk;
  logic [63:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_table_n)
      read_done <= 1'b0;
    else
      read_done <= sram_enable && !sram_write_pin;
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= sram_rdata;
  end

  assign table_rdata = captured;

  // hit attributes to the interpolation stage
  typedef struct packed {
    logic [5:0] fraction;
    logic right;
    logic present;
    logic saturated;
  } stage_t;

  stage_t first_stage;
  stage_t second_stage;

  logic first_stage_clk;
  logic second_stage_clk;

  clock_gate u_first_stage_gate (
    .clk(clk),
    .enable(lane_read_stage[0]),
    .test_enable(scan_en),
    .gated_clk(first_stage_clk)
  );

  clock_gate u_second_stage_gate (
    .clk(clk),
    .enable(lane_read_stage[1]),
    .test_enable(scan_en),
    .gated_clk(second_stage_clk)
  );

  always_ff @(posedge first_stage_clk) begin
    first_stage.fraction <= clipped[5:0];
    first_stage.right <= lr;
    first_stage.present <= present;
    first_stage.saturated <= below || above;
  end

  always_ff @(posedge second_stage_clk) begin
    second_stage <= first_stage;
  end

  // left or right, interpolation, read bus
  logic [15:0] start_distance;
  logic [15:0] velocity;
  logic [21:0] slope_product;
  logic [7:0] slope_step;
  logic [16:0] distance;
  logic usable;

  assign start_distance = second_stage.right ? captured[31:16] : captured[15:0];
  assign velocity = captured[47:32];
  assign slope_product = velocity * second_stage.fraction;
  assign slope_step = 8'((slope_product + 22'd8192) >> 14);
  assign distance = {1'b0, start_distance} + {9'd0, slope_step};
  assign usable = second_stage.present && !second_stage.saturated;

  logic bus_clk;

  clock_gate u_bus_gate (
    .clk(clk),
    .enable(lane_read_stage[2]),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    xt_distance <= distance;
    xt_velocity <= usable ? velocity : 16'd0;
    xt_saturated <= second_stage.present && second_stage.saturated;
  end

  // a lane read reaches the bus only from a capture of the cycle before
  capture_loaded : assert property (@(posedge clk) disable iff (!rst_n)
    lane_read_stage[2] |-> $past(read_done));

endmodule
