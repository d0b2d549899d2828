// APB registers and configuration transfer

module apb_regs (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         presetn_async,
  input  logic         scan_en,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         clk,
  input  logic         rst_n,
  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic [7:0]   cfg_cluster_next,
  output logic [7:0]   cfg_cluster_after_next,
  output logic [191:0] cfg_scene,
  input  logic         st_busy,
  input  logic         st_waiting
);

  localparam logic [31:0] BLOCK_ID = 32'h4255_5255;

  localparam logic [9:0] WORD_CTRL   = 10'h000;
  localparam logic [9:0] WORD_COMMIT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SCENE  = 10'h004;
  localparam logic [9:0] WORD_ID     = 10'h03F;

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_LOAD,
    TRANSFER_REQUEST,
    TRANSFER_RELEASE
  } transfer_state_t;

  typedef enum logic [1:0] {
    STATUS_LOW,
    STATUS_RAISE,
    STATUS_HIGH
  } status_state_t;

  // Working registers
  logic            work_enable;
  logic [7:0]      work_cluster;
  logic [31:0]     work_scene [6];

  // Committed set, held while the core samples it
  logic            commit_enable;
  logic [7:0]      commit_cluster;
  logic [191:0]    commit_scene;

  // Transfer control in the pclk domain
  transfer_state_t transfer_state;
  logic            request;
  logic            commit_pending;
  logic            commit_active;
  logic            refresh_pending;
  logic            acknowledge_sync;
  logic            copy_valid_sync;
  logic            commit_taken;
  logic            commit_load;

  // Status in the pclk domain
  logic [2:0]      status;
  logic            status_acknowledge;
  logic            status_request_sync;

  // Core copy and handshake
  logic            acknowledge;
  logic            request_sync;
  logic            arm;
  logic            armed;
  logic            capture;
  logic [7:0]      staged_cluster;
  logic            copy_valid;
  logic            copy_enable;
  logic [7:0]      copy_cluster;
  logic [191:0]    copy_scene;

  // Status in the core domain
  status_state_t   status_state;
  logic            status_request;
  logic            status_acknowledge_sync;
  logic [2:0]      status_hold;

  // APB response
  logic            ready;
  logic            slverr;
  logic [31:0]     rdata;

  // Decode the access
  logic       serve;
  logic [9:0] word;
  logic       hit_ctrl;
  logic       hit_commit;
  logic       hit_status;
  logic       hit_scene;
  logic       hit_id;
  logic [2:0] scene_index;
  logic       access_error;
  logic       write_strobe;
  logic [31:0] read_value;

  // Serve each access once, in its setup cycle, or in its first access cycle if the setup fell in reset
  assign serve        = apb_sel & ~ready & ~commit_pending;
  assign word         = apb_addr[11:2];
  assign hit_ctrl     = word == WORD_CTRL;
  assign hit_commit   = word == WORD_COMMIT;
  assign hit_status   = word == WORD_STATUS;
  assign hit_scene    = word >= WORD_SCENE && word < WORD_SCENE + 10'd6;
  assign hit_id       = word == WORD_ID;
  assign scene_index  = 3'(word - WORD_SCENE);

  assign access_error = apb_write ? !(hit_ctrl || hit_commit || hit_scene)
                                  : !(hit_ctrl || hit_commit || hit_status || hit_scene || hit_id);
  assign write_strobe = serve & apb_write & ~access_error;

  // Select read data
  always_comb begin
    read_value = 32'd0;
    if (hit_ctrl) begin
      read_value = {16'd0, work_cluster, 7'd0, work_enable};
    end else if (hit_status) begin
      read_value = {29'd0, status};
    end else if (hit_scene) begin
      read_value = work_scene[scene_index];
    end else if (hit_id) begin
      read_value = BLOCK_ID;
    end
  end

  // Respond in the first access cycle, except a COMMIT write, which waits until the core has the set
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ready  <= 1'b0;
      slverr <= 1'b0;
      rdata  <= 32'd0;
    end else begin
      ready  <= (serve & ~(apb_write & hit_commit)) | (commit_taken & apb_sel & apb_enable);
      slverr <= serve & access_error;
      rdata  <= serve & ~apb_write & ~access_error ? read_value : 32'd0;
    end
  end

  assign apb_ready  = ready & presetn_async;
  assign apb_slverr = slverr;
  assign apb_rdata  = rdata;

  // Write the control register
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      work_enable  <= 1'b0;
      work_cluster <= 8'd0;
    end else if (write_strobe && hit_ctrl) begin
      work_enable  <= apb_wdata[0];
      work_cluster <= apb_wdata[15:8];
    end
  end

  // Write the scene registers
  for (genvar index = 0; index < 6; index++) begin : g_scene
    logic        scene_write;
    logic        scene_clk;
    logic [31:0] stored;

    assign scene_write = (write_strobe & hit_scene & scene_index == 3'(index)) | ~presetn;

    clock_gate u_scene_gate (
      .clk       (pclk),
      .enable    (scene_write),
      .scan_en   (scan_en),
      .gated_clk (scene_clk)
    );

    always_ff @(posedge scene_clk) begin
      if (!presetn) begin
        stored <= 32'd0;
      end else begin
        stored <= apb_wdata;
      end
    end

    assign work_scene[index] = stored;
  end

  // Start a transfer for a COMMIT, after an APB reset, or when the core asks for a copy
  assign commit_load  = transfer_state == TRANSFER_IDLE && (commit_pending || refresh_pending);
  assign commit_taken = transfer_state == TRANSFER_REQUEST && acknowledge_sync && commit_active;

  // Leave reset waiting for the acknowledge to fall, since the core may still answer an earlier request
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      transfer_state  <= TRANSFER_RELEASE;
      request         <= 1'b0;
      commit_pending  <= 1'b0;
      commit_active   <= 1'b0;
      refresh_pending <= 1'b1;
    end else begin
      if (write_strobe && hit_commit) begin
        commit_pending <= 1'b1;
      end
      case (transfer_state)
        TRANSFER_IDLE: begin
          if (commit_pending || refresh_pending) begin
            commit_active   <= commit_pending;
            refresh_pending <= 1'b0;
            transfer_state  <= TRANSFER_LOAD;
          end else if (!copy_valid_sync) begin
            transfer_state <= TRANSFER_LOAD;
          end
        end
        TRANSFER_LOAD: begin
          request        <= 1'b1;
          transfer_state <= TRANSFER_REQUEST;
        end
        TRANSFER_REQUEST: begin
          if (acknowledge_sync) begin
            request        <= 1'b0;
            transfer_state <= TRANSFER_RELEASE;
            if (commit_active) begin
              commit_pending <= 1'b0;
              commit_active  <= 1'b0;
            end
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            transfer_state <= TRANSFER_IDLE;
          end
        end
      endcase
    end
  end

  // Load the committed set
  logic commit_clk;

  clock_gate u_commit_gate (
    .clk       (pclk),
    .enable    (commit_load),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  // Send the reset values on a refresh without a COMMIT, since writes after an APB reset may already be in
  always_ff @(posedge commit_clk) begin
    commit_enable  <= work_enable & commit_pending;
    commit_cluster <= work_cluster & {8{commit_pending}};
    commit_scene   <= {work_scene[5], work_scene[4], work_scene[3], work_scene[2], work_scene[1], work_scene[0]}
                      & {192{commit_pending}};
  end

  // Synchronize the handshake into the pclk domain
  bit_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  bit_sync u_copy_valid_sync (
    .clk (pclk),
    .d   (copy_valid),
    .q   (copy_valid_sync)
  );

  bit_sync u_status_request_sync (
    .clk (pclk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // Capture status from the core
  // Leave reset acknowledging, so that the core withdraws a request raised before the reset
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      status             <= 3'd0;
      status_acknowledge <= 1'b1;
    end else if (status_request_sync && !status_acknowledge) begin
      status             <= status_hold;
      status_acknowledge <= 1'b1;
    end else if (!status_request_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

  // Synchronize the handshake into the core domain
  bit_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  bit_sync u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  // Take the committed set two cycles after staging its id, so that the ring stage can match each flit
  // against the id that the copy will hold when the flit is offered. An APB reset can withdraw the request
  // in those cycles, but the pclk side loads the set again only after several pclk cycles.
  assign arm = request_sync & ~acknowledge & ~armed & ~capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      capture <= 1'b0;
    end else begin
      armed   <= arm;
      capture <= armed;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      staged_cluster <= commit_cluster;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge  <= 1'b0;
      copy_valid   <= 1'b0;
      copy_enable  <= 1'b0;
      copy_cluster <= 8'd0;
    end else if (capture) begin
      acknowledge  <= 1'b1;
      copy_valid   <= 1'b1;
      copy_enable  <= commit_enable;
      copy_cluster <= staged_cluster;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_scene <= commit_scene;
  end

  assign cfg_valid        = copy_valid;
  assign cfg_enable       = copy_enable;
  assign cfg_cluster_next       = capture ? staged_cluster : copy_cluster;
  assign cfg_cluster_after_next = capture | armed ? staged_cluster : copy_cluster;
  assign cfg_scene        = copy_scene;

  // Send status to the pclk domain, holding it a cycle before the request rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Close a transfer that is open at the reset and start none until it ends, so the word stays put
      status_state <= STATUS_HIGH;
      if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end else begin
      case (status_state)
        STATUS_LOW: begin
          if (!status_acknowledge_sync) begin
            status_state <= STATUS_RAISE;
          end
        end
        STATUS_RAISE: begin
          status_request <= 1'b1;
          status_state   <= STATUS_HIGH;
        end
        default: begin
          if (!status_request || status_acknowledge_sync) begin
            status_request <= 1'b0;
            status_state   <= STATUS_LOW;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (status_state == STATUS_LOW && !status_acknowledge_sync) begin
      status_hold <= {st_waiting, st_busy, copy_valid};
    end
  end

endmodule
