// the output alignment of the frozen RTL against the current one, port by port
module skid_equivalence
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
  input  logic                          m_duc_tready,
  input  logic                          bist_enable,
  input  logic [BIST_COMMAND_BITS-1:0]  bist_command
);

  logic [127:0] frozen_tdata;
  logic         frozen_tvalid;
  logic         frozen_credit;
  logic         frozen_fail;
  logic [127:0] current_tdata;
  logic         current_tvalid;
  logic         current_credit;
  logic         current_fail;

  rbf_output_align_frozen u_frozen (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .slot_start       (slot_start),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .align_delay      (align_delay),
    .align_write      (align_write),
    .m_duc_tdata      (frozen_tdata),
    .m_duc_tvalid     (frozen_tvalid),
    .m_duc_tready     (m_duc_tready),
    .credit_available (frozen_credit),
    .bist_enable      (bist_enable),
    .bist_command     (bist_command),
    .bist_fail        (frozen_fail)
  );

  rbf_output_align u_current (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .slot_start       (slot_start),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .align_delay      (align_delay),
    .align_write      (align_write),
    .m_duc_tdata      (current_tdata),
    .m_duc_tvalid     (current_tvalid),
    .m_duc_tready     (m_duc_tready),
    .credit_available (current_credit),
    .bist_enable      (bist_enable),
    .bist_command     (bist_command),
    .bist_fail        (current_fail)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The output credits hold the skid to three beats, one slot each.
  always_comb begin
    assume (!(u_frozen.push && !u_frozen.pop && u_frozen.skid_count == 2'd3));
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (frozen_tvalid == current_tvalid);
      assert (frozen_tdata == current_tdata);
      assert (frozen_credit == current_credit);
      assert (frozen_fail == current_fail);
    end
  end

  // state that the two must share, for the induction step
  logic [1:0] occupied_offset [3];

  always_comb begin
    if (started) begin
      assert (u_frozen.write_pointer == u_current.write_pointer);
      assert (u_frozen.fill == u_current.fill);
      assert (u_frozen.read_pending == u_current.read_pending);
      assert (u_frozen.read_address == u_current.read_address);
      assert (u_frozen.read_zero == u_current.read_zero);
      assert (u_frozen.data_valid == u_current.data_valid);
      assert (u_frozen.data_zero == u_current.data_zero);
      if (u_frozen.data_valid) begin
        assert (u_frozen.buffer_rdata == u_current.buffer_rdata);
      end
      assert (u_frozen.credits == u_current.credits);
      assert (u_frozen.skid_read == u_current.skid_read);
      assert (u_frozen.skid_write == u_current.skid_write);
      assert (u_frozen.skid_count == u_current.skid_count);
      assert (u_frozen.skid_read <= 2'd2);
      assert ((int'(u_frozen.skid_read) + int'(u_frozen.skid_count)) % 3 == int'(u_frozen.skid_write));
      for (int slot = 0; slot < 3; slot++) begin
        occupied_offset[slot] = 2'((slot + 3 - int'(u_frozen.skid_read)) % 3);
        if (occupied_offset[slot] < u_frozen.skid_count) begin
          assert (u_frozen.skid[slot] == u_current.skid[slot]);
        end
      end
    end
  end

endmodule
