`timescale 1ns/1ps

module rbf_reset_x_tb;

  localparam real CLK_PERIOD = 0.90422;
  localparam real TCK_HALF = 20.0;
  localparam real TCK_PHASE = 7.3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 400;

  logic          clk = 1'b0;
  logic          axil_clk = 1'b0;
  logic          tck = 1'b0;
  logic          rst_n = 1'bx;
  logic          axil_rst_n = 1'bx;
  logic          trst_n = 1'bx;

  logic [127:0]  s_wb_tdata = 'x;
  logic          s_wb_tvalid = 1'bx;
  logic          s_wb_tready;
  logic [63:0]   s_grp_tdata = 'x;
  logic [4:0]    s_grp_tdest = 'x;
  logic          s_grp_tlast = 1'bx;
  logic          s_grp_tvalid = 1'bx;
  logic          s_grp_tready;
  logic [127:0]  m_duc_tdata;
  logic          m_duc_tvalid;
  logic          m_duc_tready = 1'bx;

  logic [15:0]   s_axil_awaddr = 'x;
  logic          s_axil_awvalid = 1'bx;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata = 'x;
  logic [3:0]    s_axil_wstrb = 'x;
  logic          s_axil_wvalid = 1'bx;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'bx;
  logic [15:0]   s_axil_araddr = 'x;
  logic          s_axil_arvalid = 1'bx;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'bx;

  logic          tap_tms = 1'bx;
  logic          tap_tdi = 1'bx;
  logic          tap_tdo;
  logic          tap_tdo_en;

  // held in function mode
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [8:0]    scan_in = '0;
  logic [8:0]    scan_out;

  rbf_tx dut (.*);

  // axil_clk is clk divided by two, rising with it
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(TCK_PHASE);
    forever begin
      #(TCK_HALF);
      tck = ~tck;
    end
  end

  // stimulus
  logic driven = 1'b0;

  always @(negedge clk) begin
    if (driven) begin
      s_wb_tdata <= {$urandom, $urandom, $urandom, $urandom};
      s_wb_tvalid <= 1'b0;
      s_grp_tdata <= {$urandom, $urandom};
      s_grp_tdest <= 5'($urandom);
      s_grp_tlast <= 1'($urandom);
      s_grp_tvalid <= 1'b0;
      m_duc_tready <= 1'($urandom);
    end
  end

  always @(negedge axil_clk) begin
    if (driven) begin
      s_axil_awaddr <= 16'($urandom);
      s_axil_awvalid <= 1'b0;
      s_axil_wdata <= $urandom;
      s_axil_wstrb <= 4'($urandom);
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'($urandom);
      s_axil_araddr <= 16'($urandom);
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'($urandom);
    end
  end

  always @(negedge tck) begin
    if (driven) begin
      tap_tms <= 1'($urandom);
      tap_tdi <= 1'($urandom);
    end
  end

  // unknown control outputs
  logic checking = 1'b0;
  int unknown = 0;
  int closed_gates = 0;
  logic [8:0] reported = '0;
  string phase = "start";

  // the first unknown sample of each output is reported
  task automatic check_output(input int index, input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported[index])
        $display("RESETX unknown %s at %0.3f ns (%s)", name, $realtime, phase);
      reported[index] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_output(0, "s_wb_tready", s_wb_tready);
      check_output(1, "s_grp_tready", s_grp_tready);
      check_output(2, "m_duc_tvalid", m_duc_tvalid);
      check_output(3, "s_axil_awready", s_axil_awready);
      check_output(4, "s_axil_wready", s_axil_wready);
      check_output(5, "s_axil_arready", s_axil_arready);
      check_output(6, "s_axil_bvalid", s_axil_bvalid);
      check_output(7, "s_axil_rvalid", s_axil_rvalid);
      check_output(8, "tap_tdo_en", tap_tdo_en);
    end
  end

`ifdef RESET_X_RTL
  // Every clock gate must be open from edge 12 of a core reset on, since the reset reaches the
  // registers behind it only through the gate. The netlists have no gate hierarchy left, so the
  // script defines RESET_X_RTL for the RTL run alone.
  localparam int GATE_CHECK_EDGE = 12;
  localparam int LANES = 4 * rbf_pkg::GROUPS;
  localparam int GATES = LANES + 5;

  int core_reset_edges = 0;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_reported = '0;

  for (genvar g = 0; g < rbf_pkg::GROUPS; g++) begin : lane
    assign gate_enable[g] = dut.u_antenna0.lane[g].u_lane.u_clock_gate.enable;
    assign gate_enable[rbf_pkg::GROUPS + g] = dut.u_antenna1.lane[g].u_lane.u_clock_gate.enable;
    assign gate_enable[2 * rbf_pkg::GROUPS + g] = dut.u_antenna2.lane[g].u_lane.u_clock_gate.enable;
    assign gate_enable[3 * rbf_pkg::GROUPS + g] = dut.u_antenna3.lane[g].u_lane.u_clock_gate.enable;
  end

  for (genvar k = 0; k < 4; k++) begin : ingress
    assign gate_enable[LANES + k] = dut.u_wideband_ingress.g_lane[k].u_lane_gate.enable;
  end

  assign gate_enable[LANES + 4] = dut.u_deframer.u_dispatch.u_word_gate.enable;

  function automatic string gate_name(int i);
    if (i < LANES)
      return $sformatf("of lane %0d in antenna %0d", i % rbf_pkg::GROUPS, i / rbf_pkg::GROUPS);
    if (i < LANES + 4)
      return $sformatf("of wideband lane %0d", i - LANES);
    return "of the dispatch word";
  endfunction

  always @(posedge clk)
    core_reset_edges = (rst_n === 1'b0) ? core_reset_edges + 1 : 0;

  always @(negedge clk) begin
    if (core_reset_edges >= GATE_CHECK_EDGE) begin
      for (int i = 0; i < GATES; i++) begin
        if (gate_enable[i] !== 1'b1) begin
          closed_gates++;
          if (!gate_reported[i])
            $display("RESETX clock gate %s not open %0d edges into a core reset at %0.3f ns (%s)",
                     gate_name(i), core_reset_edges, $realtime, phase);
          gate_reported[i] = 1'b1;
        end
      end
    end
  end
`endif

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic register_reset();
    @(posedge axil_clk);
    axil_rst_n <= 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(posedge axil_clk);
    axil_rst_n <= 1'b1;
  endtask

  task automatic test_reset();
    @(negedge tck);
    trst_n <= 1'b0;
    @(negedge tck);
    trst_n <= 1'b1;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk);
    $display("RESETX %0d of 9 control outputs unknown before reset", $countbits({s_wb_tready, s_grp_tready,
      m_duc_tvalid, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, tap_tdo_en}, 1'bx));

    phase = "all resets together";
    driven = 1'b1;
    fork
      core_reset();
      register_reset();
      test_reset();
    join
    checking = 1'b1;
    settle();

    phase = "core reset alone";
    core_reset();
    settle();

    phase = "register reset alone";
    register_reset();
    settle();

    phase = "test reset alone";
    test_reset();
    settle();

    if (unknown != 0)
      $display("RESETX FAIL %0d unknown control output samples", unknown);
    if (closed_gates != 0)
      $display("RESETX FAIL %0d samples of a clock gate closed during a core reset", closed_gates);
    if (unknown == 0 && closed_gates == 0)
      $display("RESETX PASS no control output unknown after reset");
    $finish;
  end

endmodule
