// APB slave with the constant set, the table access registers and the APB
// side of the crossing to the core. Each transfer is decoded as soon as it is
// selected, so a simple register answers in its first access cycle from
// flip-flops. Commands are carried one at a time over a four-phase
// request/acknowledge channel, which also sends the committed constant set by
// itself whenever the core asks for it after its own reset.
module apb_regs
  import shama3df_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // APB3 slave
  input  logic apb_psel,
  // Every transfer is decoded while it is selected, and a finished one is
  // told from the next by the transfer state, so the enable is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // crossing to core_link
  output logic cross_request,
  output command_op_t cross_op,
  output logic [3:0] cross_superlayer,
  output logic [8:0] cross_bin,
  output logic [63:0] cross_wdata,
  output constants_t cross_constants,
  output logic [SUPERLAYERS-1:0] cross_superlayer_mask,
  input  logic cross_acknowledge,
  input  logic [63:0] cross_answer,
  input  logic core_ready,
  input  logic core_wants_constants
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_T0_INIT = 16'h0010;
  localparam logic [15:0] ADDRESS_WEIGHTS = 16'h0014;
  localparam logic [15:0] ADDRESS_PSEUDO = 16'h0018;
  localparam logic [15:0] ADDRESS_FORMAT = 16'h001C;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0020;
  localparam logic [15:0] ADDRESS_TBL_ADDR = 16'h0030;
  localparam logic [15:0] ADDRESS_TBL_WDATA_LO = 16'h0034;
  localparam logic [15:0] ADDRESS_TBL_WDATA_HI = 16'h0038;
  localparam logic [15:0] ADDRESS_TBL_CMD = 16'h003C;
  localparam logic [15:0] ADDRESS_TBL_RDATA_LO = 16'h0040;
  localparam logic [15:0] ADDRESS_TBL_RDATA_HI = 16'h0044;
  localparam logic [15:0] ADDRESS_ACCEPTED = 16'h0050;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0054;
  localparam logic [15:0] ADDRESS_PROTOCOL = 16'h0058;
  localparam logic [15:0] ADDRESS_CORE_STATUS = 16'h005C;

  logic [7:0] revision;

  metal_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .value(revision)
  );

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_DONE,
    TRANSFER_WRITE,
    TRANSFER_COMMAND
  } transfer_state_t;

  transfer_state_t transfer_state;
  logic command_carried;
  logic armed;
  logic committed;
  logic [3:0] settle;
  logic acknowledge_sync;
  logic core_ready_sync;
  logic wants_constants_sync;
  logic [63:0] table_rdata;
  logic [SUPERLAYERS-1:0] superlayer_mask;

  // Synchronizers from the core
  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cross_acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ready),
    .q(core_ready_sync)
  );

  sync_2ff u_wants_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_wants_constants),
    .q(wants_constants_sync)
  );

  // Channel state
  // The channel is also not idle in the cycle after a request was armed or
  // up. Busy and the settling already cover that cycle, except when a core
  // reset drops the acknowledge early. The flag is set by the reset, so that
  // a reset asserted while the core may still take a request can only stop
  // the loading of the op, the mask copy and the held registers, never start
  // it.
  logic channel_used;

  wire busy = armed || cross_request || acknowledge_sync;
  wire settled = settle[3];
  wire channel_idle = !busy && settled && !channel_used;
  wire answered = cross_request && acknowledge_sync;
  wire dropped = cross_request && !acknowledge_sync && !core_ready_sync;

  // Address decode
  wire [15:0] address = {apb_paddr[15:2], 2'b00};

  logic known;
  logic read_only;
  logic write_only;
  logic held;
  logic constant_register;
  logic command_on_read;
  logic [31:0] register_data;
  logic [31:0] answer_data;

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    write_only = 1'b0;
    held = 1'b0;
    constant_register = 1'b0;
    command_on_read = 1'b0;
    register_data = '0;
    answer_data = '0;
    case (address)
      ADDRESS_ID: begin
        read_only = 1'b1;
        register_data = {16'h3DF0, revision, 8'(LANES)};
      end
      ADDRESS_STATUS: begin
        read_only = 1'b1;
        register_data = {28'b0, busy, wants_constants_sync, core_ready_sync, committed};
      end
      ADDRESS_T0_INIT: begin
        held = 1'b1;
        constant_register = 1'b1;
        register_data = {16'b0, cross_constants.t0_init};
      end
      ADDRESS_WEIGHTS: begin
        held = 1'b1;
        constant_register = 1'b1;
        register_data = {cross_constants.weight7, cross_constants.weight5, cross_constants.weight3,
                         cross_constants.weight1};
      end
      ADDRESS_PSEUDO: begin
        held = 1'b1;
        constant_register = 1'b1;
        register_data = {cross_constants.pseudo_z, 8'b0, cross_constants.pseudo_weight};
      end
      ADDRESS_FORMAT: begin
        held = 1'b1;
        constant_register = 1'b1;
        register_data = {7'b0, superlayer_mask, 11'b0, cross_constants.chi2_shift};
      end
      ADDRESS_COMMIT: begin
        write_only = 1'b1;
      end
      ADDRESS_TBL_ADDR: begin
        held = 1'b1;
        register_data = {12'b0, cross_superlayer, 7'b0, cross_bin};
      end
      ADDRESS_TBL_WDATA_LO: begin
        held = 1'b1;
        register_data = cross_wdata[31:0];
      end
      ADDRESS_TBL_WDATA_HI: begin
        held = 1'b1;
        register_data = cross_wdata[63:32];
      end
      ADDRESS_TBL_CMD: begin
        write_only = 1'b1;
      end
      ADDRESS_TBL_RDATA_LO: begin
        read_only = 1'b1;
        register_data = table_rdata[31:0];
      end
      ADDRESS_TBL_RDATA_HI: begin
        read_only = 1'b1;
        register_data = table_rdata[63:32];
      end
      ADDRESS_ACCEPTED: begin
        read_only = 1'b1;
        command_on_read = 1'b1;
        answer_data = {16'b0, cross_answer[15:0]};
      end
      ADDRESS_DROPPED: begin
        read_only = 1'b1;
        command_on_read = 1'b1;
        answer_data = {16'b0, cross_answer[31:16]};
      end
      ADDRESS_PROTOCOL: begin
        read_only = 1'b1;
        command_on_read = 1'b1;
        answer_data = {16'b0, cross_answer[47:32]};
      end
      ADDRESS_CORE_STATUS: begin
        read_only = 1'b1;
        command_on_read = 1'b1;
        answer_data = {31'b0, cross_answer[48]};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  wire access_error = !known || (apb_pwrite && read_only) || (!apb_pwrite && write_only);
  wire command = !access_error && (apb_pwrite ? write_only : command_on_read);
  wire table_command = address == ADDRESS_TBL_CMD;
  wire bad_superlayer = table_command && cross_superlayer >= 4'(SUPERLAYERS);

  command_op_t command_op;

  always_comb begin
    if (command_on_read)
      command_op = OP_COUNTERS;
    else if (!table_command)
      command_op = OP_CONSTANTS;
    else if (apb_pwdata[0])
      command_op = OP_TABLE_WRITE;
    else
      command_op = OP_TABLE_READ;
  end

  // Settling
  // Nothing starts on the channel until four cycles after reset, or after a
  // request was dropped unanswered. By then the synchronizers show the core
  // as it is, and an acknowledge that the core may still raise for the old
  // request has risen and fallen, which holds while clk_core runs more than
  // twice as fast as clk_apb.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= '0;
    else if (dropped)
      settle <= '0;
    else
      settle <= {settle[2:0], 1'b1};
  end

  // Channel arbitration
  // The automatic transfer goes first whenever it is due, also ahead of a
  // command that waits in its access phase, which is carried after it. It
  // holds off while a transfer is decoded or a register write waits, so that
  // a constant write cannot change the set it carries.
  wire automatic_due = committed && wants_constants_sync;
  wire command_waits = transfer_state == TRANSFER_COMMAND && !command_carried;
  wire between_transfers = transfer_state == TRANSFER_DONE || (transfer_state == TRANSFER_IDLE && !apb_psel);
  wire arm_command = command_waits && channel_idle && core_ready_sync && !automatic_due;
  wire arm_automatic = (between_transfers || command_waits) && channel_idle && automatic_due;

  // Channel
  // The op is set one cycle ahead of the request, so the core never samples
  // a field that changes with the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      cross_request <= 1'b0;
      channel_used <= 1'b1;
    end else begin
      channel_used <= armed || cross_request;
      armed <= arm_command || arm_automatic;
      if (armed)
        cross_request <= 1'b1;
      else if (answered || dropped)
        cross_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_command)
      cross_op <= command_op;
    else if (arm_automatic)
      cross_op <= OP_CONSTANTS;
  end

  logic answer_clk;

  clock_gate u_answer_gate (
    .clk(clk),
    .enable(answered && cross_op == OP_TABLE_READ),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    table_rdata <= cross_answer;
  end

  // Register writes
  // The held registers are never reset, and change only while the channel is
  // idle, so the core never samples them while they move.
  wire decoding = transfer_state == TRANSFER_IDLE && apb_psel && settled;
  wire store = apb_psel && apb_pwrite && held && channel_idle
               && (transfer_state == TRANSFER_IDLE || transfer_state == TRANSFER_WRITE);

  logic store_clk;

  clock_gate u_store_gate (
    .clk(clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    case (address)
      ADDRESS_T0_INIT: begin
        cross_constants.t0_init <= apb_pwdata[15:0];
      end
      ADDRESS_WEIGHTS: begin
        cross_constants.weight7 <= apb_pwdata[31:24];
        cross_constants.weight5 <= apb_pwdata[23:16];
        cross_constants.weight3 <= apb_pwdata[15:8];
        cross_constants.weight1 <= apb_pwdata[7:0];
      end
      ADDRESS_PSEUDO: begin
        cross_constants.pseudo_z <= apb_pwdata[31:16];
        cross_constants.pseudo_weight <= apb_pwdata[7:0];
      end
      ADDRESS_FORMAT: begin
        cross_constants.chi2_shift <= apb_pwdata[4:0];
      end
      ADDRESS_TBL_ADDR: begin
        cross_superlayer <= apb_pwdata[19:16];
        cross_bin <= apb_pwdata[8:0];
      end
      ADDRESS_TBL_WDATA_LO: begin
        cross_wdata[31:0] <= apb_pwdata;
      end
      ADDRESS_TBL_WDATA_HI: begin
        cross_wdata[63:32] <= apb_pwdata;
      end
      default: begin
      end
    endcase
  end

  // Unlike the other held registers the mask has a reset, so that a block
  // whose APB side was reset uses every superlayer from its next commit.
  // The core samples a copy without reset, taken as a transfer is armed, so
  // that a reset cutting a transfer never changes what the core may be
  // reading.
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n)
      superlayer_mask <= '0;
    else if (address == ADDRESS_FORMAT)
      superlayer_mask <= apb_pwdata[24:16];
  end

  always_ff @(posedge clk) begin
    if (arm_command || arm_automatic)
      cross_superlayer_mask <= superlayer_mask;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      committed <= 1'b0;
    else if (store && constant_register)
      committed <= 1'b0;
    else if (answered && cross_op == OP_CONSTANTS)
      committed <= 1'b1;
  end

  // Transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_state <= TRANSFER_IDLE;
      command_carried <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (arm_command)
        command_carried <= 1'b1;
      else if (transfer_state == TRANSFER_DONE)
        command_carried <= 1'b0;

      case (transfer_state)
        TRANSFER_IDLE: begin
          if (decoding) begin
            if (command && (!core_ready_sync || bad_superlayer)) begin
              transfer_state <= TRANSFER_DONE;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (command) begin
              transfer_state <= TRANSFER_COMMAND;
            end else if (store || access_error || !apb_pwrite) begin
              transfer_state <= TRANSFER_DONE;
              apb_pready <= 1'b1;
              apb_pslverr <= access_error;
              apb_prdata <= (access_error || apb_pwrite) ? '0 : register_data;
            end else begin
              transfer_state <= TRANSFER_WRITE;
            end
          end
        end
        TRANSFER_WRITE: begin
          if (store) begin
            transfer_state <= TRANSFER_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
          end
        end
        TRANSFER_COMMAND: begin
          if (command_carried && answered) begin
            transfer_state <= TRANSFER_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= answer_data;
          end else if (!core_ready_sync) begin
            transfer_state <= TRANSFER_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end
        end
        TRANSFER_DONE: begin
          transfer_state <= TRANSFER_IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

endmodule
