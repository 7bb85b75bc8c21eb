module rbf_group_store
  import rbf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 sample_valid,
  input  logic [2:0]                           sample_group,
  input  logic [INDEX_BITS-1:0]                sample_index,
  input  logic [31:0]                          sample_data,
  output logic                                 sample_ready_next,
  input  logic [GROUPS-1:0]                    group_enable,
  input  logic                                 load_decision,
  input  logic                                 load_second,
  input  logic                                 load_even,
  input  logic                                 load_odd,
  input  logic                                 load_summed,
  input  logic [GROUPS-1:0]                    sum_groups,
  output logic [GROUPS-1:0]                    group_active,
  output logic [GROUPS-1:0]                    history_load,
  output logic [GROUPS-1:0]                    history_valid,
  output logic [GROUPS-1:0][31:0]              history_sample,
  output logic [INDEX_BITS-1:0]                read_index,
  output logic [GROUPS-1:0][INDEX_BITS-1:0]    start_index,
  output logic [GROUPS-1:0]                    credit,
  output logic [GROUPS-1:0]                    underflow,
  output logic [GROUPS-1:0]                    late,
  output logic [GROUPS-1:0]                    out_of_sequence,
  input  logic [2:0]                           bist_enable,
  input  logic [2:0][BIST_COMMAND_BITS-1:0]    bist_command,
  output logic [2:0]                           bist_fail
);

  localparam int BUFFERS = 3;
  localparam int FIFO_DEPTH = 6;
  localparam int READY_FREE = 5;
  localparam int ADDRESS_BITS = 10;

  typedef struct packed {
    logic [2:0]            group;
    logic [INDEX_BITS-1:0] index;
    logic [31:0]           data;
  } sample_t;

  typedef enum logic [2:0] {
    RMW_IDLE,
    RMW_PREPARE,
    RMW_DECIDE,
    RMW_READ,
    RMW_ACCESS,
    RMW_RETURN,
    RMW_MERGE,
    RMW_WRITE
  } rmw_state_t;

  logic                                 store_busy;
  logic [GROUPS-1:0]                    underflow_pending;
  sample_t                              fifo_entry [FIFO_DEPTH];
  logic [2:0]                           fifo_write_pointer;
  logic [2:0]                           fifo_read_pointer;
  logic [2:0]                           fifo_count;
  logic [2:0]                           fifo_count_next;
  logic                                 fifo_push;
  logic                                 fifo_pop;
  rmw_state_t                           rmw_state;
  sample_t                              rmw_sample;
  logic                                 rmw_cancel;
  logic [1:0]                           rmw_buffer;
  logic [7:0]                           rmw_word;
  logic [63:0]                          rmw_merged;
  logic [7:0]                           enable_by_group;
  logic                                 rmw_enabled;
  logic [ADDRESS_BITS-1:0]              rmw_fill;
  logic [ADDRESS_BITS-1:0]              rmw_fill_q;
  logic [INDEX_BITS-1:0]                rmw_distance_q;
  logic [ADDRESS_BITS-1:0]              rmw_offset;
  logic [ADDRESS_BITS-1:0]              rmw_position;
  logic [ADDRESS_BITS-1:0]              rmw_address;
  logic                                 rmw_evaluate;
  logic                                 rmw_cancelled;
  logic                                 rmw_is_late;
  logic                                 rmw_is_next;
  logic                                 rmw_accept;
  logic                                 rmw_late;
  logic                                 rmw_out_of_sequence;
  logic                                 rmw_commit;
  logic                                 rmw_read_start;
  logic [ADDRESS_BITS-1:0]              read_pointer;
  logic [ADDRESS_BITS-1:0]              fill_count [GROUPS];
  logic [ADDRESS_BITS-1:0]              pair_address [PAIRS];
  logic [ADDRESS_BITS-1:0]              pair_address_q [PAIRS];
  logic [BUFFERS-1:0]                   filter_read;
  logic [7:0]                           filter_word [BUFFERS];
  logic [BUFFERS-1:0]                   store_ce;
  logic [BUFFERS-1:0]                   store_we;
  logic [7:0]                           store_addr [BUFFERS];
  logic [63:0]                          store_wdata [BUFFERS];
  logic [63:0]                          store_rdata [BUFFERS];
  logic [63:0]                          store_data [BUFFERS];

  // the filter reads in the first two cycles of a slot with p = 0
  assign store_busy = load_decision || load_second;

  // grp_ready stays high only while five entries are free, so that the
  // sample in the pin register and up to three sent after ready falls still fit
  assign fifo_push = sample_valid && (fifo_count != 3'(FIFO_DEPTH));
  assign fifo_pop = (rmw_state == RMW_IDLE) && (fifo_count != 3'd0);
  assign fifo_count_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);
  assign sample_ready_next = (3'(FIFO_DEPTH) - fifo_count_next) >= 3'(READY_FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push)
        fifo_write_pointer <= (fifo_write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write_pointer + 3'd1;
      if (fifo_pop)
        fifo_read_pointer <= (fifo_read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read_pointer + 3'd1;
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push)
      fifo_entry[fifo_write_pointer] <= {sample_group, sample_index, sample_data};
  end

  // read-modify-write decision
  assign enable_by_group = 8'(group_enable);
  assign rmw_enabled = enable_by_group[rmw_sample.group];

  always_comb begin
    rmw_fill = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (rmw_sample.group == 3'(g))
        rmw_fill = fill_count[g];
    end
  end

  // registered every cycle and valid whenever a decision is allowed, since
  // the cycle after a read decision is itself blocked
  always_ff @(posedge clk) begin
    rmw_fill_q <= rmw_fill;
    rmw_distance_q <= rmw_sample.index - read_index;
  end

  assign rmw_is_late = rmw_distance_q[INDEX_BITS-1];
  assign rmw_is_next = (rmw_distance_q == INDEX_BITS'(rmw_fill_q)) && (rmw_fill_q < ADDRESS_BITS'(DEPTH));
  assign rmw_offset = read_pointer + rmw_fill_q;
  assign rmw_position = (rmw_offset >= ADDRESS_BITS'(DEPTH)) ? rmw_offset - ADDRESS_BITS'(DEPTH) : rmw_offset;
  assign rmw_address = ADDRESS_BITS'(DEPTH) * ADDRESS_BITS'(rmw_sample.group[2:1]) + rmw_position;

  // a sample is checked again when it is written, since a read may have
  // emptied its group in the meantime and made it late
  assign rmw_evaluate = ((rmw_state == RMW_DECIDE) || (rmw_state == RMW_WRITE)) && !store_busy;
  assign rmw_cancelled = rmw_cancel || !rmw_enabled;
  assign rmw_accept = rmw_evaluate && !rmw_cancelled && rmw_is_next;
  assign rmw_late = rmw_evaluate && !rmw_cancelled && rmw_is_late;
  assign rmw_out_of_sequence = rmw_evaluate && !rmw_cancelled && !rmw_is_late && !rmw_is_next;
  assign rmw_commit = rmw_accept && (rmw_state == RMW_WRITE);
  assign rmw_read_start = (rmw_state == RMW_READ) && !store_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_state <= RMW_IDLE;
      rmw_cancel <= 1'b0;
    end else begin
      case (rmw_state)
        RMW_IDLE: begin
          if (fifo_pop)
            rmw_state <= RMW_PREPARE;
        end
        RMW_PREPARE: begin
          rmw_state <= RMW_DECIDE;
        end
        RMW_DECIDE: begin
          if (rmw_accept)
            rmw_state <= RMW_READ;
          else if (rmw_evaluate)
            rmw_state <= RMW_IDLE;
        end
        RMW_READ: begin
          if (rmw_read_start)
            rmw_state <= RMW_ACCESS;
        end
        RMW_ACCESS: begin
          rmw_state <= RMW_RETURN;
        end
        RMW_RETURN: begin
          rmw_state <= RMW_MERGE;
        end
        RMW_MERGE: begin
          rmw_state <= RMW_WRITE;
        end
        RMW_WRITE: begin
          if (rmw_evaluate)
            rmw_state <= RMW_IDLE;
        end
        default: begin
          rmw_state <= RMW_IDLE;
        end
      endcase
      if (fifo_pop)
        rmw_cancel <= 1'b0;
      else if (rmw_state != RMW_IDLE && !rmw_enabled)
        rmw_cancel <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      rmw_sample <= fifo_entry[fifo_read_pointer];
    if (rmw_state == RMW_DECIDE) begin
      rmw_buffer <= rmw_address[9:8];
      rmw_word <= rmw_address[7:0];
    end
    if (rmw_state == RMW_MERGE) begin
      if (rmw_sample.group[0])
        rmw_merged <= {rmw_sample.data, store_data[rmw_buffer][31:0]};
      else
        rmw_merged <= {store_data[rmw_buffer][63:32], rmw_sample.data};
    end
  end

  // read index and fill counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      read_pointer <= '0;
    end else if (load_decision) begin
      read_index <= read_index + INDEX_BITS'(1);
      read_pointer <= (read_pointer == ADDRESS_BITS'(DEPTH - 1)) ? '0 : read_pointer + ADDRESS_BITS'(1);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_count[g] <= '0;
        group_active[g] <= 1'b0;
        history_valid[g] <= 1'b0;
        start_index[g] <= '0;
      end else if (!group_enable[g]) begin
        fill_count[g] <= '0;
        group_active[g] <= 1'b0;
      end else if (load_decision) begin
        group_active[g] <= 1'b1;
        if (!group_active[g])
          start_index[g] <= read_index;
        history_valid[g] <= fill_count[g] != '0;
        if (fill_count[g] != '0)
          fill_count[g] <= fill_count[g] - ADDRESS_BITS'(1);
      end else if (rmw_commit && rmw_sample.group == 3'(g)) begin
        fill_count[g] <= fill_count[g] + ADDRESS_BITS'(1);
      end
    end

    // the underflow of a load counts only if the group is still in that slot's
    // sum, because a disable drops the group from every slot still in flight
    always_ff @(posedge clk) begin
      if (!rst_n)
        underflow_pending[g] <= 1'b0;
      else if (load_decision)
        underflow_pending[g] <= group_enable[g] && (fill_count[g] == '0);
    end

    assign underflow[g] = load_summed && underflow_pending[g] && sum_groups[g];
    assign credit[g] = (load_decision && group_enable[g] && (fill_count[g] != '0))
                       || ((rmw_late || rmw_out_of_sequence) && rmw_sample.group == 3'(g));
    assign late[g] = rmw_late && rmw_sample.group == 3'(g);
    assign out_of_sequence[g] = rmw_out_of_sequence && rmw_sample.group == 3'(g);

    assign history_sample[g] = store_data[pair_address_q[g / 2][9:8]][32 * (g % 2) +: 32];
    assign history_load[g] = ((g / 2) % 2 == 0) ? load_even : load_odd;
  end

  // filter reads, even pairs in the first cycle and odd pairs in the second,
  // so that no buffer sees two reads in one cycle
  for (genvar b = 0; b < PAIRS; b++) begin : pair
    assign pair_address[b] = ADDRESS_BITS'(b * DEPTH) + read_pointer;
  end

  always_ff @(posedge clk) begin
    if (load_decision) begin
      for (int b = 0; b < PAIRS; b++)
        pair_address_q[b] <= pair_address[b];
    end
  end

  always_comb begin
    filter_read = '0;
    for (int j = 0; j < BUFFERS; j++)
      filter_word[j] = '0;
    for (int b = 0; b < PAIRS; b++) begin
      if (b % 2 == 0 && load_decision) begin
        filter_read[pair_address[b][9:8]] = 1'b1;
        filter_word[pair_address[b][9:8]] = pair_address[b][7:0];
      end
      if (b % 2 == 1 && load_second) begin
        filter_read[pair_address_q[b][9:8]] = 1'b1;
        filter_word[pair_address_q[b][9:8]] = pair_address_q[b][7:0];
      end
    end
  end

  // buffers
  for (genvar j = 0; j < BUFFERS; j++) begin : buffer
    always_ff @(posedge clk) begin
      if (!rst_n)
        store_ce[j] <= 1'b0;
      else
        store_ce[j] <= filter_read[j] || ((rmw_read_start || rmw_commit) && rmw_buffer == 2'(j));
    end

    always_ff @(posedge clk) begin
      if (filter_read[j]) begin
        store_we[j] <= 1'b0;
        store_addr[j] <= filter_word[j];
      end else begin
        store_we[j] <= rmw_commit;
        store_addr[j] <= rmw_word;
      end
      store_wdata[j] <= rmw_merged;
      store_data[j] <= store_rdata[j];
    end

    rbf_sram #(
      .WORDS(256),
      .BITS(64)
    ) u_buffer (
      .clk,
      .rst_n,
      .ce(store_ce[j]),
      .we(store_we[j]),
      .addr(store_addr[j]),
      .wdata(store_wdata[j]),
      .rdata(store_rdata[j]),
      .bist_enable(bist_enable[j]),
      .bist_command(bist_command[j]),
      .bist_fail(bist_fail[j])
    );
  end

endmodule
