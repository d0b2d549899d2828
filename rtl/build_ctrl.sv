// Build control

module build_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic [191:0] cfg_scene,
  input  logic         cmd_valid,
  input  logic [255:0] cmd_flit,
  output logic         cmd_take,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [255:0] done_flit,
  output logic         job_valid,
  input  logic         job_ready,
  output logic [63:0]  job_inst_base,
  output logic [63:0]  job_out_base,
  output logic [23:0]  job_count,
  output logic [95:0]  job_origin_half,
  output logic [95:0]  job_scale,
  input  logic         job_done,
  output logic         st_busy,
  output logic         st_waiting
);

  localparam logic [7:0] OPCODE_DONE = 8'h02;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    OFFER,
    RUN,
    FINISH
  } state_t;

  // Queue entry fields
  typedef struct packed {
    logic [191:0] scene;
    logic [63:0]  out_base;
    logic [63:0]  inst_base;
    logic [23:0]  count;
    logic [15:0]  tag;
    logic [7:0]   cluster;
  } entry_t;

  entry_t      running;
  entry_t      waiting;
  entry_t      accepted;
  logic        running_valid;
  logic        waiting_valid;
  state_t      state;

  logic [7:0]  done_cluster;
  logic [15:0] done_tag;
  logic [23:0] done_count;

  logic        setup_start;
  logic        setup_done;
  logic        retire;
  logic        running_load;
  logic        waiting_load;

  // Accept a BUILD while the copy is valid, enabled and one entry is free
  assign cmd_take = cmd_valid & cfg_valid & cfg_enable & ~waiting_valid;

  // Snapshot the command and the scene bounds, taking the cluster id that the ring stage matched
  assign accepted.scene     = cfg_scene;
  assign accepted.out_base  = cmd_flit[191:128];
  assign accepted.inst_base = cmd_flit[127:64];
  assign accepted.count     = cmd_flit[55:32];
  assign accepted.tag       = cmd_flit[31:16];
  assign accepted.cluster   = cmd_flit[15:8];

  // Retire the running build once its DONE flit has a place
  assign retire = ((state == RUN && job_done) || state == FINISH) && !done_valid;

  // Move the waiting entry up on retire, else fill the free entry
  assign running_load = (retire & waiting_valid) | (cmd_take & (~running_valid | retire));
  assign waiting_load = cmd_take & running_valid & ~retire;

  logic running_clk;
  logic waiting_clk;
  logic done_clk;

  clock_gate u_running_gate (
    .clk       (clk),
    .enable    (running_load),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  clock_gate u_waiting_gate (
    .clk       (clk),
    .enable    (waiting_load),
    .scan_en   (scan_en),
    .gated_clk (waiting_clk)
  );

  clock_gate u_done_gate (
    .clk       (clk),
    .enable    (retire),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  // Store queue entries
  always_ff @(posedge running_clk) begin
    running <= waiting_valid ? waiting : accepted;
  end

  always_ff @(posedge waiting_clk) begin
    waiting <= accepted;
  end

  // Track entry occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (running_load) begin
        running_valid <= 1'b1;
      end else if (retire) begin
        running_valid <= 1'b0;
      end
      if (waiting_load) begin
        waiting_valid <= 1'b1;
      end else if (retire) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  // Sequence the running build
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (running_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_done) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (job_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (job_done && done_valid) begin
            state <= FINISH;
          end else if (job_done) begin
            state <= IDLE;
          end
        end
        FINISH: begin
          if (!done_valid) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign setup_start = state == IDLE && running_valid;

  // Compute origin and scale of the running build
  scene_setup u_scene_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (setup_start),
    .bounds      (running.scene),
    .done        (setup_done),
    .origin_half (job_origin_half),
    .scale       (job_scale)
  );

  // Offer the job
  assign job_valid     = state == OFFER;
  assign job_inst_base = running.inst_base;
  assign job_out_base  = running.out_base;
  assign job_count     = running.count;

  // Hold the DONE flit until the ring stage takes it
  always_ff @(posedge done_clk) begin
    done_cluster <= running.cluster;
    done_tag     <= running.tag;
    done_count   <= running.count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (retire) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  assign done_flit = {192'd0, 8'd0, done_count, done_tag, done_cluster, OPCODE_DONE};

  // Report status
  assign st_busy    = running_valid;
  assign st_waiting = waiting_valid;

endmodule
