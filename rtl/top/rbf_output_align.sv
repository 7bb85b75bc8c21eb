module rbf_output_align
  import rbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,

  input  logic                          slot_start,
  input  logic [ANTENNAS-1:0]           out_valid,
  input  logic [ANTENNAS-1:0][31:0]     out_data,
  input  logic [7:0]                    align_delay,
  input  logic                          align_write,

  output logic [127:0]                  m_duc_tdata,
  output logic                          m_duc_tvalid,
  input  logic                          m_duc_tready,

  output logic                          credit_available,

  input  logic                          bist_enable,
  input  logic [BIST_COMMAND_BITS-1:0]  bist_command,
  output logic                          bist_fail
);

  localparam logic [1:0] SKID_LAST = 2'd2;
  localparam logic [2:0] OUTPUT_BEATS = 3'd4;
  localparam logic [8:0] FILL_FULL = 9'd256;

  // alignment buffer
  logic          write_strobe;
  logic [7:0]    write_pointer;
  logic [8:0]    fill;
  logic          read_pending;
  logic [7:0]    read_address;
  logic          read_zero;
  logic          data_valid;
  logic          data_zero;
  logic [127:0]  buffer_rdata;
  logic [127:0]  incoming;

  assign write_strobe = &out_valid;

  rbf_sram #(
    .WORDS(256),
    .BITS(128)
  ) u_align_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (write_strobe || read_pending),
    .we           (write_strobe),
    .addr         (write_strobe ? write_pointer : read_address),
    .wdata        (out_data),
    .rdata        (buffer_rdata),
    .bist_enable  (bist_enable),
    .bist_command (bist_command),
    .bist_fail    (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fill <= '0;
      read_pending <= 1'b0;
      read_address <= '0;
      read_zero <= 1'b0;
      data_valid <= 1'b0;
      data_zero <= 1'b0;
    end else begin
      read_pending <= write_strobe;
      data_valid <= read_pending;
      data_zero <= read_zero;

      if (write_strobe) begin
        write_pointer <= write_pointer + 8'd1;
        read_address <= write_pointer - align_delay;
        read_zero <= fill < {1'b0, align_delay};
      end

      // a new delay starts from an empty line, like a reset
      if (align_write) begin
        fill <= '0;
      end else if (write_strobe && fill != FILL_FULL) begin
        fill <= fill + 9'd1;
      end
    end
  end

  assign incoming = data_zero ? '0 : buffer_rdata;

  // output register and skid buffer
  logic                 consume;
  logic                 head_free;
  logic                 pop;
  logic                 push;
  logic [2:0][127:0]    skid;
  logic [1:0]           skid_read;
  logic [1:0]           skid_write;
  logic [1:0]           skid_count;

  always_comb begin
    consume = m_duc_tvalid && m_duc_tready;
    head_free = !m_duc_tvalid || consume;
    pop = head_free && skid_count != 2'd0;
    push = data_valid && !(head_free && skid_count == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_duc_tvalid <= 1'b0;
      m_duc_tdata <= '0;
      skid <= '0;
      skid_read <= '0;
      skid_write <= '0;
      skid_count <= '0;
    end else begin
      if (!port_rst_n) begin
        m_duc_tvalid <= 1'b0;
      end else if (head_free) begin
        if (skid_count != 2'd0) begin
          m_duc_tvalid <= 1'b1;
          m_duc_tdata <= skid[skid_read];
        end else if (data_valid) begin
          m_duc_tvalid <= 1'b1;
          m_duc_tdata <= incoming;
        end else begin
          m_duc_tvalid <= 1'b0;
        end
      end

      // A beat that is not pushed finds the skid empty, so every valid beat
      // can be written at skid_write and m_duc_tready reaches no skid register.
      if (data_valid) begin
        skid[skid_write] <= incoming;
      end
      if (push) begin
        skid_write <= skid_write == SKID_LAST ? 2'd0 : skid_write + 2'd1;
      end
      if (pop) begin
        skid_read <= skid_read == SKID_LAST ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + 2'(push) - 2'(pop);
    end
  end

  // output credits
  // m_duc_tready arrives late, so it only selects between two counts that
  // are formed from registers.
  logic [2:0] credits;
  logic [2:0] credits_kept;

  assign credits_kept = credits - 3'(slot_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= OUTPUT_BEATS;
      credit_available <= 1'b1;
    end else if (consume) begin
      credits <= credits_kept + 3'd1;
      credit_available <= credits_kept != 3'd7;
    end else begin
      credits <= credits_kept;
      credit_available <= credits_kept != 3'd0;
    end
  end

endmodule
