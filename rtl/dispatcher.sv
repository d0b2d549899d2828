// Record dispatcher

module dispatcher #(
  parameter int TILE_COUNT = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Job from the queue
  input  logic                  job_pending,
  input  logic [23:0]           job_count,
  input  logic [191:0]          job_config,
  output logic                  job_next,

  // Staging buffer
  input  logic                  fill_active,
  input  logic                  fill_bank,
  output logic                  read_enable,
  output logic [6:0]            read_slot,
  input  logic [607:0]          read_data,

  // Result slots
  input  logic                  result_release,

  // Broadcast to the spine
  output logic                  broadcast_config,
  output logic [TILE_COUNT-1:0] broadcast_record,
  output logic [607:0]          broadcast_data
);

  localparam int SLOTS        = 128;
  localparam int RESULT_SLOTS = 512;

  typedef enum logic {
    WAIT_JOB,
    RECORDS
  } phase_t;

  phase_t      phase;
  logic [23:0] remaining;
  logic [7:0]  staged;
  logic [9:0]  reserved;
  logic        issue;
  logic        config_issue;
  logic        clash;
  logic        last_record;

  // Issue the next staged record when a result slot is free
  assign clash        = fill_active && fill_bank == read_slot[0];
  assign issue        = phase == RECORDS && staged != 8'd0 && !reserved[9] && !clash;
  assign last_record  = remaining == 24'd1;
  assign read_enable  = issue;

  // Send the config beat first, or step to the next job at once when it is empty
  assign config_issue = phase == WAIT_JOB && job_pending && job_count != 24'd0;
  assign job_next     = (phase == WAIT_JOB && job_pending && job_count == 24'd0) || (issue && last_record);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= WAIT_JOB;
      remaining <= '0;
    end else begin
      if (phase == WAIT_JOB) begin
        if (config_issue) begin
          phase     <= RECORDS;
          remaining <= job_count;
        end
      end else if (issue) begin
        remaining <= remaining - 24'd1;
        if (last_record) begin
          phase <= WAIT_JOB;
        end
      end
    end
  end

  // Count staged records and reserved result slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      staged    <= '0;
      reserved  <= '0;
    end else begin
      if (issue) begin
        read_slot <= read_slot + 7'd1;
      end
      staged   <= staged + 8'(fill_active) - 8'(issue);
      reserved <= reserved + 10'(issue) - 10'(result_release);
    end
  end

  // Give cycle c to tile c mod TILE_COUNT
  logic [TILE_COUNT-1:0] owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= TILE_COUNT'(1);
    end else begin
      owner <= {owner[TILE_COUNT-2:0], owner[TILE_COUNT-1]};
    end
  end

  // Mark the read whose data arrives next cycle
  logic record_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read <= 1'b0;
    end else begin
      record_read <= issue;
    end
  end

  // Load the first broadcast register
  logic [607:0] beat_data;

  assign beat_data = record_read ? read_data : {416'd0, job_config};

  broadcast_stage #(
    .RECORD_STROBES (TILE_COUNT)
  ) u_broadcast (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_config  (config_issue),
    .in_record  (record_read ? owner : '0),
    .in_data    (beat_data),
    .out_config (broadcast_config),
    .out_record (broadcast_record),
    .out_data   (broadcast_data)
  );

  // Check the slot bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (staged <= 8'(SLOTS));
      assert (reserved <= 10'(RESULT_SLOTS));
      assert (!(record_read && config_issue));
    end
  end

endmodule
