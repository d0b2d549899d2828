// Morton bin unit

module bin_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,
  input  logic         scan_en,

  // Job from the queue
  input  logic         job_pending,
  input  logic [23:0]  job_count,
  input  logic [63:0]  job_out_base,
  output logic         job_next,
  output logic         job_done,

  // Result buffer
  input  logic         fill_active,
  input  logic         fill_bank,
  output logic         read_enable,
  output logic [8:0]   read_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         result_release,

  // Leaf write port
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [63:0]  wr_addr,
  output logic [255:0] wr_data
);

  localparam logic [31:0] PLUS_INFINITY  = 32'h7F80_0000;
  localparam logic [31:0] MINUS_INFINITY = 32'hFF80_0000;
  localparam logic [23:0] NO_INDEX       = 24'hFF_FFFF;
  localparam logic [47:0] EMPTY_BIN      = {24'd0, NO_INDEX};

  typedef enum logic [1:0] {
    IDLE,
    LEAVES,
    TABLE,
    TABLE_END
  } phase_t;

  phase_t      phase;
  logic        advance;
  logic        job_start;
  logic [23:0] remaining;
  logic [6:0]  table_address;

  // Capture stage
  logic         inflight;
  logic [8:0]   capture_slot;
  logic [8:0]   capture_slot_next;
  logic [9:0]   available;
  logic         take;
  logic         enough_available;
  logic         enough_remaining;
  logic         launch;
  logic [8:0]   launch_slot;
  logic         capture_valid;
  logic [95:0]  capture_lower;
  logic [23:0]  capture_index;
  logic         capture_empty;
  logic [95:0]  capture_upper;
  logic [23:0]  capture_morton;

  // Bin stage
  logic         bin_valid;
  logic         bin_write;
  logic         bin_forward;
  logic         bin_table;
  logic [6:0]   bin_address;
  logic         bin_bank;
  logic [1:0]   bin_present;
  logic         bin_empty;
  logic [23:0]  bin_index;
  logic [95:0]  bin_lower;
  logic [95:0]  bin_upper;
  logic [15:0]  bin_morton;

  // Bypass of the last bin written
  logic         bypass_valid;
  logic [7:0]   bypass_key;
  logic [47:0]  bypass_word;

  logic [255:0] bin_known;

  // Output
  logic         push;
  logic         push_last;
  logic [255:0] push_data;
  logic [63:0]  out_address;
  logic [127:0] table_low;

  assign job_start = phase == IDLE && job_pending;
  assign job_next  = phase == TABLE_END && !bin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= IDLE;
      table_address <= '0;
    end else begin
      if (phase == IDLE) begin
        if (job_pending) begin
          phase <= LEAVES;
        end
      end else if (phase == LEAVES) begin
        if (remaining == 24'd0 && !inflight && !capture_valid && !bin_valid) begin
          phase         <= TABLE;
          table_address <= '0;
        end
      end else if (phase == TABLE) begin
        if (advance) begin
          table_address <= table_address + 7'd1;
          if (table_address == 7'd127) begin
            phase <= TABLE_END;
          end
        end
      end else if (job_next) begin
        phase <= IDLE;
      end
    end
  end

  // Read results in order, again when a frozen capture stage cannot take the data
  assign take              = inflight && (!capture_valid || advance);
  assign enough_available  = take ? |available[9:1] : |available;
  assign enough_remaining  = take ? |remaining[23:1] : |remaining;
  assign launch_slot       = take ? capture_slot_next : capture_slot;
  assign launch            = phase == LEAVES && enough_available && enough_remaining
                             && !(fill_active && fill_bank == launch_slot[0]);
  assign read_enable       = launch;
  assign read_slot         = launch_slot;
  assign result_release    = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight          <= 1'b0;
      capture_slot      <= 9'd0;
      capture_slot_next <= 9'd1;
      available         <= '0;
      remaining         <= '0;
      capture_valid     <= 1'b0;
    end else begin
      inflight  <= launch;
      available <= available + 10'(fill_active) - 10'(take);
      if (take) begin
        capture_slot      <= capture_slot_next;
        capture_slot_next <= capture_slot_next + 9'd1;
      end
      if (job_start) begin
        remaining <= job_count;
      end else if (take) begin
        remaining <= remaining - 24'd1;
      end
      if (take) begin
        capture_valid <= 1'b1;
      end else if (advance) begin
        capture_valid <= 1'b0;
      end
    end
  end

  // Capture register, kept through a freeze
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_lower  <= read_data[95:0];
    capture_index  <= read_data[119:96];
    capture_empty  <= read_data[120];
    capture_upper  <= read_data[223:128];
    capture_morton <= read_data[247:224];
  end

  // Pick the next item for the bin stage
  logic         next_valid;
  logic         next_table;
  logic [6:0]   next_address;
  logic         next_bank;
  logic [1:0]   next_present;

  assign next_table    = phase == TABLE;
  assign next_valid    = next_table || (phase == LEAVES && capture_valid);
  assign next_address  = next_table ? table_address : capture_morton[23:17];
  assign next_bank     = capture_morton[16];
  assign next_present  = {bin_known[{next_address, 1'b1}], bin_known[{next_address, 1'b0}]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else if (advance) begin
      bin_valid <= next_valid;
    end
  end

  // Decide the forward at load, against the bin written on the same edge or the bypass
  logic next_forward;

  assign next_forward = bin_write ? {bin_address, bin_bank} == capture_morton[23:16]
                                  : bypass_valid && bypass_key == capture_morton[23:16];

  logic bin_clk;

  clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (advance && next_valid),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  // Empty leaves carry the empty box and no Morton bits
  always_ff @(posedge bin_clk) begin
    bin_forward <= next_forward;
    bin_table   <= next_table;
    bin_address <= next_address;
    bin_bank    <= next_bank;
    bin_present <= next_present;
    bin_empty   <= capture_empty;
    bin_index   <= capture_index;
    bin_lower   <= capture_empty ? {3{PLUS_INFINITY}} : capture_lower;
    bin_upper   <= capture_empty ? {3{MINUS_INFINITY}} : capture_upper;
    bin_morton  <= capture_empty ? 16'd0 : capture_morton[15:0];
  end

  // Read the next item's bins, or the frozen item's again
  logic [6:0]  ram_read_address;
  logic [1:0]  ram_read_enable;
  logic [1:0]  ram_write_enable;
  logic [63:0] ram_read_data [2];
  logic [63:0] ram_write_data;

  assign ram_read_address = advance ? next_address : bin_address;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign ram_read_enable[bank] = advance ? next_valid && (next_table || next_bank == bank[0])
                                           : bin_valid && (bin_table || bin_bank == bank[0]);

    bin_ram u_ram (
      .clk           (clk),
      .read_enable   (ram_read_enable[bank]),
      .read_address  (ram_read_address),
      .read_data     (ram_read_data[bank]),
      .write_enable  (ram_write_enable[bank]),
      .write_address (bin_address),
      .write_data    (ram_write_data)
    );
  end

  // Update the bin, forwarding the word written in the previous cycle
  logic [47:0] stored;
  logic [23:0] stored_count;
  logic [23:0] bypass_count;
  logic [23:0] count;
  logic [47:0] updated;
  logic [23:0] previous;

  // Increment both candidates before the select, so the SRAM data meets one adder and one mux
  assign stored       = bin_bank ? ram_read_data[1][47:0] : ram_read_data[0][47:0];
  assign stored_count = stored[47:24] + 24'd1;
  assign bypass_count = bypass_word[47:24] + 24'd1;

  always_comb begin
    if (bin_forward) begin
      count    = bypass_count;
      previous = bypass_word[23:0];
    end else if (bin_present[bin_bank]) begin
      count    = stored_count;
      previous = stored[23:0];
    end else begin
      count    = 24'd1;
      previous = NO_INDEX;
    end
    if (bin_empty) begin
      previous = NO_INDEX;
    end
  end

  assign updated        = {count, bin_index};
  assign bin_write      = advance && bin_valid && !bin_table && !bin_empty;
  assign ram_write_data = {16'd0, updated};

  for (genvar bank = 0; bank < 2; bank++) begin : gen_write
    assign ram_write_enable[bank] = bin_write && bin_bank == bank[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
      bin_known    <= '0;
    end else if (job_start) begin
      bypass_valid <= 1'b0;
      bin_known    <= '0;
    end else if (bin_write) begin
      bypass_valid                       <= 1'b1;
      bin_known[{bin_address, bin_bank}] <= 1'b1;
    end
  end

  logic bypass_clk;

  clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (bin_write),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_key  <= {bin_address, bin_bank};
    bypass_word <= updated;
  end

  // Mask bins that this build has not touched
  logic [63:0] table_even;
  logic [63:0] table_odd;

  assign table_even = {16'd0, bin_present[0] ? ram_read_data[0][47:0] : EMPTY_BIN};
  assign table_odd  = {16'd0, bin_present[1] ? ram_read_data[1][47:0] : EMPTY_BIN};

  logic table_clk;

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (advance && bin_valid && bin_table && !bin_address[0]),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_low <= {table_odd, table_even};
  end

  // Form leaf and bin table records
  assign push      = advance && bin_valid && (!bin_table || bin_address[0]);
  assign push_last = bin_table && bin_address == 7'd127;
  assign push_data = bin_table ? {table_odd, table_even, table_low}
                               : {bin_morton, previous, bin_index, bin_upper, bin_lower};

  // Step the write address per record
  logic address_clk;

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (job_start || push),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (job_start) begin
      out_address <= job_out_base;
    end else begin
      out_address <= out_address + 64'd32;
    end
  end

  // Write port with a two-entry skid buffer
  logic         out_valid;
  logic [320:0] out_data;

  write_buffer #(
    .WIDTH (321)
  ) u_write (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_port_n (rst_port_n),
    .scan_en    (scan_en),
    .in_valid   (push),
    .in_data    ({push_last, out_address, push_data}),
    .in_ready   (advance),
    .out_valid  (out_valid),
    .out_ready  (wr_ready),
    .out_data   (out_data)
  );

  assign wr_valid = out_valid;
  assign wr_addr  = out_data[319:256];
  assign wr_data  = out_data[255:0];

  // Report each build once its last table record is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else begin
      job_done <= out_valid && wr_ready && out_data[320];
    end
  end

endmodule
