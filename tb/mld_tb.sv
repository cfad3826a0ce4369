module mld_tb;
  import mld_bench_pkg::*;

  mld_bench_if bus();

  mld dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .s_axis_tdata(bus.s_axis_tdata),
    .s_axis_tvalid(bus.s_axis_tvalid),
    .s_axis_tlast(bus.s_axis_tlast),
    .s_axis_tready(bus.s_axis_tready),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tuser(bus.m_axis_tuser),
    .m_axis_tready(bus.m_axis_tready),
    .pclk(bus.pclk),
    .presetn(bus.presetn),
    .paddr(bus.paddr),
    .psel(bus.psel),
    .penable(bus.penable),
    .pwrite(bus.pwrite),
    .pwdata(bus.pwdata),
    .prdata(bus.prdata),
    .pready(bus.pready),
    .pslverr(bus.pslverr),
    .irq(bus.irq),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // clk at +period_ns and pclk at 10 ns. The pclk offset keeps its edges off
  // every rising edge of clk: those fall on picoseconds of one parity, and
  // pclk edges on the other, so no bench drive races a sampling edge.
  real period_ns = 0.888889;
  real half_ns = 0.444;
  real pclk_offset_ns = 3.301;
  int half_ps = 444;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    half_ns = real'(half_ps) / 1000.0;
    pclk_offset_ns = (half_ps % 2 == 0) ? 3.301 : 3.300;
    fork
      forever #(half_ns) bus.clk = ~bus.clk;
      begin
        #(pclk_offset_ns);
        forever #5.0 bus.pclk = ~bus.pclk;
      end
    join_none
  end

  // APB transfers, as the bench drives them and as the block answers them
  logic apb_started = 1'b0;

  always @(posedge bus.pclk)
    apb_started <= bus.presetn;

  apb_setup_first: assert property (@(posedge bus.pclk) disable iff (!bus.presetn || !apb_started)
    $rose(bus.psel) |-> !bus.penable)
    else $error("APB: psel rose together with penable");

  apb_access_follows_setup: assert property (@(posedge bus.pclk) disable iff (!bus.presetn || !apb_started)
    bus.psel && !bus.penable |=> bus.psel && bus.penable)
    else $error("APB: setup phase not followed by an access phase");

  apb_held_while_waiting: assert property (@(posedge bus.pclk) disable iff (!bus.presetn || !apb_started)
    bus.psel && bus.penable && !bus.pready |=> bus.psel && bus.penable && $stable(bus.paddr) && $stable(bus.pwrite) && $stable(bus.pwdata))
    else $error("APB: transfer changed or dropped during a wait state");

  apb_enable_with_select: assert property (@(posedge bus.pclk) disable iff (!bus.presetn || !apb_started)
    bus.penable |-> bus.psel)
    else $error("APB: penable without psel");

  apb_access_ends: assert property (@(posedge bus.pclk) disable iff (!bus.presetn || !apb_started)
    bus.psel && bus.penable && bus.pready |=> !bus.penable)
    else $error("APB: access phase went on after pready");

  // pready ends an access phase and nothing else, and never the first cycle
  // of one, since every answer comes back through the request handshake
  apb_ready_in_access: assert property (@(posedge bus.pclk) disable iff (!bus.presetn || !apb_started)
    bus.pready |-> bus.psel && bus.penable)
    else $error("APB: pready outside an access phase");

  apb_no_stale_ready: assert property (@(posedge bus.pclk) disable iff (!bus.presetn || !apb_started)
    bus.psel && bus.penable && $past(bus.psel && !bus.penable) |-> !bus.pready)
    else $error("APB: pready in the first cycle of an access phase");

  initial begin
    mld_bench bench;
    bench = new(bus);
    bench.run();
  end
endmodule
