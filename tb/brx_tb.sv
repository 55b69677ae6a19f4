// Self-checking testbench of the bonding receiver
`timescale 1ns/1ps

// rtl/ holds layout revision 2 (EGRESS_HELD, ID 0x42525802). BRX_LAYOUT_REV1
// selects the register map of revision 1 instead.
`ifndef BRX_LAYOUT_REV1
`ifndef BRX_LAYOUT_REV2
`define BRX_LAYOUT_REV2
`endif
`endif

module brx_tb;
  import brx_ref_pkg::*;

  // register map
  localparam bit [11:0] A_STATUS = 12'h000;
  localparam bit [11:0] A_ID = 12'h001;
  localparam bit [11:0] A_CONTROL = 12'h002;
  localparam bit [11:0] A_GUARD = 12'h003;
  localparam bit [11:0] A_TARGET_MANUAL = 12'h004;
  localparam bit [11:0] A_HOLD_SPAN = 12'h005;
  localparam bit [11:0] A_TARGET = 12'h006;
  localparam bit [11:0] A_TIME = 12'h007;
  localparam bit [11:0] A_CARRIER_STATE = 12'h008;
  localparam bit [11:0] A_FS_LEVEL = 12'h009;
  localparam bit [11:0] A_FRAGMENTS = 12'h00A;
  localparam bit [11:0] A_PACKETS = 12'h00B;
  localparam bit [11:0] A_CYCLIC = 12'h00C;
  localparam bit [11:0] A_ABORTED = 12'h00D;
  localparam bit [11:0] A_DISCARDED = 12'h00E;
  localparam bit [11:0] A_MERGE_STALLS = 12'h00F;
`ifdef BRX_LAYOUT_REV2
  localparam bit [11:0] A_EGRESS_HELD = 12'h010;
`endif

  localparam int R_SAMPLE_INTERVAL = 8'h00;
  localparam int R_SAMPLE_TIMEOUT = 8'h01;
  localparam int R_SAMPLE_LIMIT = 8'h02;
  localparam int R_RELEASE_LIMIT = 8'h03;
  localparam int R_ACQUIRE_COUNT = 8'h04;
  localparam int R_DLY_MAX = 8'h05;
  localparam int R_WINDOW_MIN = 8'h06;
  localparam int R_RATE = 8'h07;
  localparam int R_WORD_PERIOD = 8'h08;
  localparam int R_LINE_LEVEL = 8'h09;
  localparam int R_STATE = 8'h0A;
  localparam int R_COUNTERS = 8'h10;

  // the low byte is the layout revision of the top
`ifdef BRX_LAYOUT_REV2
  localparam bit [31:0] ID_VALUE = 32'h4252_5802;
`else
  localparam bit [31:0] ID_VALUE = 32'h4252_5801;
`endif
  localparam int TRANSFER_ALLOWANCE = 4 * 38 + 38 / 8;
  // samples in the tracker's window, as the specification sets it
  localparam int HISTORY_DEPTH = 12;

  // The partition's tb_time is six cycles behind the count of core_clk edges
  // since core_rst_n was first sampled high. The time base leaves reset three
  // edges after that sample (second synchronizer stage and two top stages),
  // and the broadcast passes two registers and the partition's boundary
  // register.
  localparam int PARTITION_TIME_LAG = 6;
  localparam int READ_TO_EGRESS = 10;

  // run control
  string test_name = "";
  string phase = "bring-up";
  int unsigned seed = 1;
  int error_count = 0;
  bit finished = 0;
  real watchdog_us = 400.0;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic rx_clk[4] = '{4{1'b0}};
  logic rx_rst_n[4] = '{4{1'b1}};
  logic [15:0] rx_data[4] = '{4{16'h0}};
  logic rx_frame[4] = '{4{1'b0}};
  logic egr_valid;
  logic egr_ready = 1'b0;
  logic [63:0] egr_data;
  logic [7:0] egr_keep;
  logic egr_last;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = 12'h0;
  logic [31:0] cfg_wdata = 32'h0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_mode = 1'b0;
  logic [19:0] scan_out;

  brx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_data0(rx_data[0]),
    .rx_frame0(rx_frame[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_data1(rx_data[1]),
    .rx_frame1(rx_frame[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_data2(rx_data[2]),
    .rx_frame2(rx_frame[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data3(rx_data[3]),
    .rx_frame3(rx_frame[3]),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_keep(egr_keep),
    .egr_last(egr_last),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  brx_ref_model model = new();

  // ------------------------------------------------------------------
  // random numbers and reporting

  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %0.1f ns, cycle %0d, %s: %s", $realtime, cycle, phase, text);
    if (error_count >= 40)
      finish_run();
  endfunction

  function automatic void note(string text);
    $display("note %0.1f ns: %s", $realtime, text);
  endfunction

  // ------------------------------------------------------------------
  // clocks

  real core_period = 8.5106;
  real core_high = 4.2553;
  real core_low = 4.2553;
  bit core_run = 1;
  real cfg_period = 20.0;
  real rx_period[4] = '{10.0, 10.0, 10.0, 10.0};
  real rx_offset[4] = '{2.0, 2.6, 3.2, 3.8};

  task automatic core_clock();
    forever begin
      #(core_low);
      while (!core_run)
        #1;
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  endtask

  task automatic cfg_clock();
    #3.7;
    forever begin
      #(cfg_period / 2);
      cfg_clk = ~cfg_clk;
    end
  endtask

  // ------------------------------------------------------------------
  // time keeping and egress monitor

  longint cycle = 0;
  int ref_time = -1;
  realtime last_core_edge = 0;
  bit monitor_on = 0;
  longint egress_payload = 0;
  longint egress_aborts = 0;
  longint last_egress_cycle = 0;
  longint window_start_count = -1;
  longint window_end_count = -1;
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  int first_word_time[int unsigned];
  bit hold_pending = 0;
  logic [63:0] hold_data = 64'h0;
  logic [7:0] hold_keep = 8'h0;
  logic hold_last = 1'b0;
  string monitor_message = "";

  always @(posedge core_clk) begin
    int word_time;
    word_time = ref_time;
    last_core_edge = $realtime;
    if (monitor_on) begin
      model.egress_cycle(cycle, egr_valid, egr_ready);
      if (!core_rst_n) begin
        if (egr_valid)
          fail("egr_valid is high during core reset");
        hold_pending = 0;
      end else begin
        if (hold_pending && (!egr_valid || egr_data != hold_data || egr_keep != hold_keep || egr_last != hold_last))
          fail("egress outputs changed while a word waited for egr_ready");
        if (egr_valid && egr_ready) begin
          monitor_message = model.observe(egr_data, egr_keep, egr_last);
          if (monitor_message != "")
            fail(monitor_message);
          else if (model.last_abort)
            egress_aborts++;
          else begin
            egress_payload++;
            if (model.last_word == 0 && !first_word_time.exists(model.last_id))
              first_word_time[model.last_id] = word_time;
            if (egress_payload == window_start_count)
              window_start_cycle = cycle;
            if (egress_payload == window_end_count)
              window_end_cycle = cycle;
          end
        end
        if (egr_valid)
          last_egress_cycle = cycle;
        hold_pending = egr_valid && !egr_ready;
        hold_data = egr_data;
        hold_keep = egr_keep;
        hold_last = egr_last;
      end
    end
    cycle++;
    if (core_rst_n)
      ref_time = (ref_time < 0) ? 0 : ref_time + 1;
    else
      ref_time = -1;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // egress ready pattern

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_PULSE = 3;
  localparam int READY_FROM = 4;
  localparam int READY_BEFORE = 5;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  longint pulse_cycle = -1;

  always @(posedge core_clk) begin
    #0.5;
    case (ready_mode)
      READY_ALWAYS: egr_ready = 1'b1;
      READY_RANDOM: egr_ready = (rnd() % 100) < 32'(ready_percent);
      READY_PULSE: egr_ready = (cycle == pulse_cycle);
      READY_FROM: egr_ready = (cycle >= pulse_cycle);
      READY_BEFORE: egr_ready = (cycle < pulse_cycle);
      default: egr_ready = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------
  // register port master (four-phase on cfg_clk)

  localparam int CFG_OK = 0;
  localparam int CFG_ABANDONED = 1;
  localparam int CFG_TIMEOUT = 2;
  bit cfg_busy = 0;
  int cfg_limit = 120;
  int cfg_ack_wait = 0;
  realtime core_reset_time = -1000;
  bit cfg_monitor_on = 0;

  // access cycle of the latest access, and the cycle its acknowledge was seen
  longint access_cycle = -1;
  longint access_done_cycle = -1;
  bit access_exact = 0;
  event request_taken;

  // The cfg_clk side passes the request on at the first cfg_clk edge after
  // cfg_req rises. The core side sees it through its two-flop synchronizer
  // two core edges later and takes it in that cycle, and the next cycle is
  // the access cycle. The cycle is known only with both clocks running, the
  // core's reset pipeline long released and the two edges apart.
  function automatic void note_request(bit we, bit [11:0] addr);
    realtime since = $realtime - last_core_edge;
    access_cycle = cycle + 3;
    access_exact = core_rst_n && core_run && ref_time >= 8 && since > 0.1 && since < core_period - 0.1;
`ifdef BRX_LAYOUT_REV2
    if (we && addr == A_EGRESS_HELD) begin
      if (!access_exact)
        fail("bench: a write to EGRESS_HELD whose access cycle is not known");
      model.held_write(access_cycle);
    end
`endif
  endfunction

  task automatic cfg_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output int status);
    int waited;
    while (cfg_busy)
      @(posedge cfg_clk);
    cfg_busy = 1;
    status = CFG_OK;
    rdata = 32'h0;
    waited = 0;
    @(posedge cfg_clk);
    while (cfg_ack || !cfg_rst_n) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 4 * cfg_limit && cfg_rst_n) begin
        fail("cfg_ack stays high with no request");
        status = CFG_TIMEOUT;
        cfg_busy = 0;
        return;
      end
    end
    #2;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    cfg_ack_wait = 0;
    forever begin
      @(posedge cfg_clk);
      cfg_ack_wait++;
      if (cfg_ack_wait == 1) begin
        note_request(we, addr);
        -> request_taken;
      end
      if (!cfg_rst_n) begin
        status = CFG_ABANDONED;
        break;
      end
      if (cfg_ack) begin
        access_done_cycle = cycle;
        break;
      end
      if (core_rst_n && core_run)
        waited++;
      if (waited > cfg_limit) begin
        status = CFG_TIMEOUT;
        break;
      end
    end
    rdata = cfg_rdata;
    #2;
    cfg_req = 1'b0;
    if (status == CFG_OK) begin
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_ack || !cfg_rst_n)
          break;
        if (core_rst_n && core_run)
          waited++;
        if (waited > cfg_limit) begin
          fail($sformatf("cfg_ack stays high after the request fell (address %03h)", addr));
          break;
        end
      end
    end
    cfg_busy = 0;
  endtask

  // an access started in its own process, for races against resets
  bit [31:0] bg_value = 32'h0;
  int bg_status = 0;
  bit bg_done = 1;

  task automatic cfg_access_bg(bit we, bit [11:0] addr, bit [31:0] data);
    bit [31:0] value;
    int status;
    cfg_access(we, addr, data, value, status);
    bg_value = value;
    bg_status = status;
    bg_done = 1;
  endtask

  task automatic start_bg(bit we, bit [11:0] addr, bit [31:0] data);
    bg_done = 0;
    fork
      cfg_access_bg(we, addr, data);
    join_none
    #1;
    wait (cfg_req);
  endtask

  task automatic cfg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    int status;
    cfg_access(1'b1, addr, data, unused, status);
    if (status != CFG_OK)
      fail($sformatf("write of %08h to %03h ended with status %0d", data, addr, status));
  endtask

  task automatic cfg_read(bit [11:0] addr, output bit [31:0] data);
    int status;
    cfg_access(1'b0, addr, 32'h0, data, status);
    if (status != CFG_OK)
      fail($sformatf("read of %03h ended with status %0d", addr, status));
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] value, string name);
    bit [31:0] data;
    cfg_read(addr, data);
    if (data != value)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, addr, data, value));
  endtask

  function automatic bit [11:0] part_reg(int n, int r);
    return 12'((n + 1) * 256 + r);
  endfunction

  task automatic set_all(int r, bit [31:0] value);
    for (int n = 0; n < 4; n++)
      cfg_write(part_reg(n, r), value);
  endtask

  // protocol monitor
  logic cfg_ack_prev = 1'b0;
  logic cfg_req_prev = 1'b0;
  logic cfg_rst_prev = 1'b0;
  logic [31:0] cfg_rdata_prev = 32'h0;

  always @(posedge cfg_clk) begin
    if (cfg_monitor_on) begin
      if (!cfg_rst_n) begin
        if (cfg_ack)
          fail("cfg_ack is high during cfg_rst_n");
      end else begin
        if (cfg_ack && !cfg_ack_prev) begin
          if (!cfg_req)
            fail("cfg_ack rose with no request");
          if (cfg_addr != A_STATUS && !core_rst_n && $realtime - core_reset_time > 5 * cfg_period)
            fail($sformatf("cfg_ack rose for address %03h while the core was in reset", cfg_addr));
        end
        if (!cfg_ack && cfg_ack_prev && cfg_req_prev && cfg_rst_prev)
          fail("cfg_ack fell while cfg_req was still high");
        if (cfg_ack && cfg_ack_prev && !cfg_we && cfg_rdata != cfg_rdata_prev)
          fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    cfg_ack_prev = cfg_ack;
    cfg_req_prev = cfg_req;
    cfg_rst_prev = cfg_rst_n;
    cfg_rdata_prev = cfg_rdata;
  end

  // ------------------------------------------------------------------
  // carriers

  fragment job_q[4][$];
  fragment current[4] = '{null, null, null, null};
  bit [16:0] beat_list[4][$];
  int beat_pos[4] = '{0, 0, 0, 0};
  bit rx_stop[4] = '{0, 0, 0, 0};
  realtime force_until[4] = '{0, 0, 0, 0};
  bit rx_hold[4] = '{0, 0, 0, 0};
  bit rx_in_reset[4] = '{0, 0, 0, 0};
  bit core_in_reset = 0;

  // After a release a carrier stores every beat whose rx_clk edge comes at
  // or after the 8th core_clk edge after core_rst_n rises and the 5th after
  // its rx_rst_n rises, with no clock edge needed in between. The first
  // edge of a fragment waits for that time (plus strobe_lag), and the clock
  // stays stopped until then. During a reset a carrier's clock gives four
  // to six idle beats (none while reset_clock is low), all before the end of
  // the reset's minimum length, and a fragment that was on its way in at a
  // core reset stops there too.
  localparam realtime NEVER = 1.0e15;
  localparam int CORE_STROBE_EDGE = 8;
  localparam int RX_STROBE_EDGE = 5;
  realtime core_strobe_from = 0;
  realtime rx_strobe_from[4] = '{0, 0, 0, 0};
  realtime strobe_lag[4] = '{0.1, 0.1, 0.1, 0.1};
  int core_release_count = 0;
  int rx_release_count[4] = '{0, 0, 0, 0};
  bit reset_clock = 1;
  int idle_beats[4] = '{0, 0, 0, 0};
  realtime idle_until[4] = '{0, 0, 0, 0};
  fragment cut_fragment[4] = '{null, null, null, null};
  realtime cut_at[4] = '{0, 0, 0, 0};
  realtime first_edge_at[4] = '{0, 0, 0, 0};
  bit first_pending[4] = '{0, 0, 0, 0};
  fragment strobe_probe[4] = '{null, null, null, null};
  int strobe_probes = 0;
  int delay[4] = '{100, 100, 100, 100};
  longint far_free[4] = '{0, 0, 0, 0};
  longint far_cursor = 0;
  longint rx_edges[4] = '{0, 0, 0, 0};
  longint start_edges[4] = '{0, 0, 0, 0};
  fragment last_done[4] = '{null, null, null, null};
  realtime last_beat_time[4] = '{0, 0, 0, 0};
  int unsigned next_id = 1;

  // far-end time base: the far end's clock may run at a small rate offset
  longint far_base = 0;
  real far_rate = 0.0;

  function automatic bit [31:0] farend_ts(longint at);
    real drift;
    drift = real'(at) * far_rate;
    return 32'(far_base + at + longint'($floor(drift)));
  endfunction

  function automatic fragment make_fragment(int n, int length, bit sop = 1, bit eop = 1, int index = 0,
                                            int last_bytes = -1, fate_t fate = FATE_DELIVER);
    fragment f;
    bit [2:0] bytes;
    if (last_bytes >= 0)
      bytes = 3'(last_bytes);
    else if (length == 1)
      bytes = 3'(rnd_range(3, 7));
    else
      bytes = 3'(rnd());
    f = new(next_id, n, length, sop, eop, 6'(index), bytes, fate);
    next_id++;
    return f;
  endfunction

  function automatic longint duration(int n, fragment f);
    return longint'($ceil(real'(f.beat_count()) * rx_period[n] / core_period)) + 1;
  endfunction

  // The far end sends f on carrier n at far-end cycle tau, or as soon as the
  // carrier is free, and it reaches the port delay[n] cycles later.
  function automatic longint far_send(int n, fragment f, longint tau);
    longint at;
    if (rx_hold[n])
      return tau;
    at = tau;
    if (at < far_free[n])
      at = far_free[n];
    if (!f.ts_fixed)
      f.ts = farend_ts(at);
    f.start_cycle = at + delay[n];
    far_free[n] = at + duration(n, f);
    job_q[n].push_back(f);
    return at;
  endfunction

  // in far-end order, after the previous fragment of a packet stream
  function automatic longint far_next(int n, fragment f, int gap = 1);
    longint at = far_cursor + gap;
    if (at < cycle)
      at = cycle;
    far_cursor = far_send(n, f, at);
    return far_cursor;
  endfunction

  // back to back, stamped as it starts
  function automatic void send_now(int n, fragment f);
    f.stamp_at_start = 1;
    f.start_cycle = 0;
    job_q[n].push_back(f);
  endfunction

  function automatic void start_fragment(int n);
    fragment f;
    f = job_q[n].pop_front();
    if (f.stamp_at_start)
      f.ts = farend_ts(cycle - delay[n]);
    f.sent_cycle = cycle;
    if (rx_hold[n] && (f.fate == FATE_DELIVER || f.fate == FATE_MAYBE))
      f.fate = FATE_LOST;
    beat_list[n] = f.beats();
    beat_pos[n] = 0;
    start_edges[n] = rx_edges[n];
    current[n] = f;
    // a fragment sent during a reset goes at once; any other waits for the first edge allowed
    first_edge_at[n] = rx_hold[n] ? 0 : strobe_edge(n) + strobe_lag[n];
    first_pending[n] = 1;
    model.register(f);
  endfunction

  // the first rx_clk edge at which carrier n stores beats again after its resets
  function automatic realtime strobe_edge(int n);
    return (core_strobe_from > rx_strobe_from[n]) ? core_strobe_from : rx_strobe_from[n];
  endfunction

  // A fragment starts in the core cycle before its first edge at the latest
  function automatic bit may_start(int n);
    if (rx_hold[n])
      return job_q[n][0].fate == FATE_LOST;
    return $realtime + rx_period[n] - rx_offset[n] + core_period > strobe_edge(n) + strobe_lag[n];
  endfunction

  function automatic bit next_beat(int n, output bit [16:0] beat);
    beat = 17'h0;
    if (rx_stop[n])
      return 0;
    // a fragment on its way in at a core reset stops at the end of the reset's minimum length
    if (current[n] != null && current[n] == cut_fragment[n] && $realtime >= cut_at[n]) begin
      beat_pos[n] = beat_list[n].size();
      current[n] = null;
      cut_fragment[n] = null;
      return 0;
    end
    if (current[n] != null && beat_pos[n] < beat_list[n].size()) begin
      beat = beat_list[n][beat_pos[n]];
      beat_pos[n]++;
      if (beat_pos[n] == beat_list[n].size()) begin
        last_done[n] = current[n];
        last_beat_time[n] = $realtime + rx_period[n] - rx_offset[n];
      end
      return 1;
    end
    current[n] = null;
    if (job_q[n].size() > 0 && job_q[n][0].start_cycle <= cycle && may_start(n)) begin
      start_fragment(n);
      beat = beat_list[n][0];
      beat_pos[n] = 1;
      return 1;
    end
    if (idle_beats[n] > 0 && $realtime < idle_until[n]) begin
      idle_beats[n]--;
      beat = {1'b0, 16'(rnd())};
      return 1;
    end
    if ($realtime < force_until[n]) begin
      beat = {1'b0, 16'(rnd())};
      return 1;
    end
    return 0;
  endfunction

  // Every rising edge of rx_clk carries a beat, so an idle carrier stops its
  // clock. Data change rx_offset after the edge that precedes their capture.
  task automatic carrier_run(int n);
    bit [16:0] beat;
    bit more;
    fragment f;
    realtime lead;
    forever begin
      while (!next_beat(n, beat)) begin
        if (core_run)
          @(posedge core_clk);
        else
          #5;
      end
      // the first edge of a fragment comes no earlier than allowed after a reset
      f = current[n];
      lead = rx_period[n] - rx_offset[n];
      if (f != null && first_pending[n]) begin
        // times below the 1 ps precision round to no delay at all
        while (current[n] == f && $realtime + lead < first_edge_at[n] - 0.0005) begin
          if (first_edge_at[n] - $realtime - lead > core_period)
            @(posedge core_clk);
          else
            #(first_edge_at[n] - $realtime - lead);
        end
        // withdrawn by a reset before it reached the port
        if (current[n] != f)
          continue;
        first_pending[n] = 0;
      end
      rx_data[n] = beat[15:0];
      rx_frame[n] = beat[16];
      #(lead);
      if (f != null && f == strobe_probe[n]) begin
        check_strobe_edge(n, f);
        strobe_probe[n] = null;
      end
      forever begin
        rx_clk[n] = 1'b1;
        rx_edges[n]++;
        #(rx_offset[n]);
        more = next_beat(n, beat);
        if (more) begin
          rx_data[n] = beat[15:0];
          rx_frame[n] = beat[16];
        end
        #(rx_period[n] / 2 - rx_offset[n]);
        rx_clk[n] = 1'b0;
        #(rx_period[n] / 2);
        if (!more)
          break;
      end
    end
  endtask

  function automatic bit carriers_idle();
    for (int n = 0; n < 4; n++)
      if (job_q[n].size() > 0 || current[n] != null)
        return 0;
    return 1;
  endfunction

  function automatic void set_delay(int n, int value);
    delay[n] = value;
    if (job_q[n].size() == 0 && current[n] == null)
      far_free[n] = cycle - value;
  endfunction

  // far_free is kept in far-end cycles, delay[n] ahead of the port
  function automatic void cancel_jobs(int n);
    job_q[n].delete();
    far_free[n] = cycle - delay[n];
  endfunction

  // the fragment in progress on carrier n is not finished
  function automatic void abandon(int n, fate_t fate);
    if (current[n] != null) begin
      // a fragment still waiting for its first edge never reaches the port
      model.change_fate(current[n], first_pending[n] ? FATE_LOST : fate);
      first_pending[n] = 0;
      beat_pos[n] = beat_list[n].size();
      current[n] = null;
    end
  endfunction

  // a fragment that a reset may catch on its way in
  function automatic void make_maybe(fragment f);
    if (f.fate == FATE_DELIVER && !f.survived)
      model.change_fate(f, FATE_MAYBE);
  endfunction

  task automatic wait_carriers_idle(int limit = 20000);
    longint deadline = cycle + limit;
    while (!carriers_idle() && cycle < deadline)
      @(posedge core_clk);
    if (!carriers_idle())
      fail("carriers still busy");
  endtask

  // ------------------------------------------------------------------
  // traffic

  bit gen_stop[4] = '{1, 1, 1, 1};
  bit gen_active[4] = '{0, 0, 0, 0};
  int gen_lead[4] = '{0, 0, 0, 0};
  int gen_running = 0;
  int gen_len_low[4] = '{1, 1, 1, 1};
  int gen_len_high[4] = '{4, 4, 4, 4};
  int gen_gap_low[4] = '{20, 20, 20, 20};
  int gen_gap_high[4] = '{60, 60, 60, 60};
  int gen_crc_percent = 0;

  // single-fragment packets on carrier n at random gaps
  task automatic generator(int n);
    fragment f;
    int length;
    gen_running++;
    gen_active[n] = 1;
    while (!gen_stop[n]) begin
      length = rnd_range(gen_len_low[n], gen_len_high[n]);
      if (gen_crc_percent > 0 && rnd_range(1, 100) <= gen_crc_percent) begin
        f = make_fragment(n, length, 1, 1, 0, -1, FATE_CRC);
        f.crc_flip = rnd_range(0, 63);
      end else
        f = make_fragment(n, length);
      void'(far_send(n, f, cycle - gen_lead[n]));
      while (job_q[n].size() > 2 && !gen_stop[n])
        @(posedge core_clk);
      cycles(rnd_range(gen_gap_low[n], gen_gap_high[n]));
    end
    gen_active[n] = 0;
    gen_running--;
  endtask

  task automatic wait_generator(int n);
    while (gen_active[n])
      @(posedge core_clk);
  endtask

  task automatic start_traffic(bit [3:0] mask);
    for (int n = 0; n < 4; n++)
      if (mask[n]) begin
        automatic int c = n;
        gen_stop[c] = 1;
        wait_generator(c);
        gen_stop[c] = 0;
        fork
          generator(c);
        join_none
      end
    #0;
  endtask

  task automatic stop_traffic(bit [3:0] mask);
    for (int n = 0; n < 4; n++)
      if (mask[n])
        gen_stop[n] = 1;
  endtask

  task automatic wait_generators();
    while (gen_running > 0)
      @(posedge core_clk);
  endtask

  // wait for every fragment that egress owes
  task automatic drain(string what, int limit = 20000);
    longint deadline;
    stop_traffic(4'hF);
    wait_generators();
    deadline = cycle + limit;
    while (!carriers_idle() && cycle < deadline)
      @(posedge core_clk);
    // fragments that may be lost are settled once egress has been quiet a while
    while ((model.owed() > 0 || (model.maybe_pending() > 0 && cycle - last_egress_cycle < 400)) && cycle < deadline)
      cycles(16);
    if (model.owed() > 0)
      fail($sformatf("%s: %s", what, model.missing()));
    cycles(40);
    model.settle();
  endtask

  // ------------------------------------------------------------------
  // resets

  function automatic real max_rx_period();
    real longest = 0;
    for (int n = 0; n < 4; n++)
      if (rx_period[n] > longest)
        longest = rx_period[n];
    return longest;
  endfunction

  function automatic real min_core_reset();
    real length = 16 * core_period;
    if (4 * max_rx_period() > length)
      length = 4 * max_rx_period();
    if (4 * cfg_period > length)
      length = 4 * cfg_period;
    return length + 0.01;
  endfunction

  function automatic real min_rx_reset(int n);
    real length = 16 * core_period;
    if (4 * rx_period[n] > length)
      length = 4 * rx_period[n];
    return length + 0.01;
  endfunction

  function automatic real min_cfg_reset();
    real length = 16 * core_period;
    if (4 * cfg_period > length)
      length = 4 * cfg_period;
    return length + 0.01;
  endfunction

  function automatic void carrier_gate(int n);
    rx_hold[n] = core_in_reset || rx_in_reset[n];
  endfunction

  // During a reset of minimum length `length` the carrier's clock gives four
  // to six idle beats, which the reset discards, and stops by the end of
  // that length at the latest.
  function automatic void reset_burst(int n, real length);
    if ($realtime + length > cut_at[n])
      cut_at[n] = $realtime + length;
    idle_until[n] = cut_at[n];
    idle_beats[n] = reset_clock ? rnd_range(4, 6) : 0;
  endfunction

  // Counts the edges of core_clk after a release. The first allowed edge is
  // known two cycles ahead, so a carrier can start its fragment in time.
  task automatic count_release_edges(int n, int edges, int count);
    for (int k = 1; k <= edges; k++) begin
      @(posedge core_clk);
      if ((n < 0) ? core_release_count != count : rx_release_count[n] != count)
        return;
      if (k >= edges - 2) begin
        if (n < 0)
          core_strobe_from = $realtime + (edges - k) * core_period;
        else
          rx_strobe_from[n] = $realtime + (edges - k) * core_period;
      end
    end
  endtask

  // the first edge of a fragment checked against the specification's count
  function automatic void check_strobe_edge(int n, fragment f);
    realtime allowed = strobe_edge(n);
    realtime edge_time = $realtime;
    strobe_probes++;
    if (edge_time < allowed || edge_time >= allowed + core_period)
      fail($sformatf("bench: the first edge of %s came %0.2f ns after the first allowed edge, not in its cycle",
                     f.describe(), edge_time - allowed));
  endfunction

  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_time = $realtime;
    core_release_count++;
    core_strobe_from = NEVER;
    model.core_reset();
    for (int n = 0; n < 4; n++) begin
      // a fragment that has not reached the port is withdrawn; one on its way
      // in stops at the end of the reset's minimum length
      if (current[n] != null && first_pending[n]) begin
        beat_pos[n] = beat_list[n].size();
        current[n] = null;
        first_pending[n] = 0;
      end
      cut_fragment[n] = (current[n] != null && beat_pos[n] < beat_list[n].size()) ? current[n] : null;
      cancel_jobs(n);
      carrier_gate(n);
      reset_burst(n, min_core_reset());
    end
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    core_in_reset = 0;
    core_release_count++;
    fork
      count_release_edges(-1, CORE_STROBE_EDGE, core_release_count);
    join_none
    for (int n = 0; n < 4; n++)
      carrier_gate(n);
  endfunction

  // A fragment whose last beat was captured just before a carrier reset may
  // still be crossing into the core, where the reset drops it as partial.
  function automatic void assert_rx_reset(int n);
    realtime since = $realtime - last_beat_time[n];
    if (last_done[n] != null && since < 4 * rx_period[n] + 12 * core_period) begin
      note($sformatf("carrier %0d reset %0.1f ns after the last beat of %s", n, since, last_done[n].describe()));
      make_maybe(last_done[n]);
    end
    // the demodulator stops a fragment that the reset meets
    abandon(n, FATE_RESET);
    rx_rst_n[n] = 1'b0;
    rx_in_reset[n] = 1;
    rx_release_count[n]++;
    rx_strobe_from[n] = NEVER;
    cancel_jobs(n);
    rx_stop[n] = 0;
    carrier_gate(n);
    reset_burst(n, min_rx_reset(n));
  endfunction

  function automatic void release_rx_reset(int n);
    automatic int c = n;
    rx_rst_n[n] = 1'b1;
    rx_in_reset[n] = 0;
    rx_release_count[n]++;
    fork
      count_release_edges(c, RX_STROBE_EDGE, rx_release_count[c]);
    join_none
    carrier_gate(n);
  endfunction

  // A fragment on carrier n that starts on the first edge allowed after the
  // reset just released. It must reach egress whole.
  function automatic fragment first_strobe(int n, int length, string label);
    fragment f;
    f = make_fragment(n, length, 1, 1, 0, 7);
    f.label = label;
    void'(far_send(n, f, cycle - delay[n]));
    strobe_probe[n] = f;
    return f;
  endfunction

  function automatic void assert_cfg_reset();
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
  endfunction

  // core reset alone, asserted now, egress checked at once
  task automatic core_reset(real length);
    assert_core_reset();
    #1;
    if (egr_valid)
      fail("egr_valid still high 1 ns after core_rst_n fell");
    #(length - 1);
    release_core_reset();
  endtask

  // the partial fragment is dropped; length covers the carrier's clock
  task automatic rx_reset(int n, real length, fate_t partial = FATE_RESET);
    abandon(n, partial);
    assert_rx_reset(n);
    #(length);
    release_rx_reset(n);
  endtask

  task automatic cfg_reset(real length);
    assert_cfg_reset();
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // configuration

  bit [31:0] target_manual = 0;
  bit [3:0] enable_mask = 4'hF;

  // manual target under which a fragment stamped now is due wait cycles later
  task automatic manual_target(int wait_cycles, bit [3:0] enable = 4'hF);
    bit [31:0] target;
    target = 32'(wait_cycles) + 32'(ref_time) - farend_ts(cycle);
    target_manual = target;
    enable_mask = enable;
    cfg_write(A_TARGET_MANUAL, target);
    cfg_write(A_CONTROL, {24'h0, enable, 4'h0});
  endtask

  task automatic auto_target(bit [3:0] enable = 4'hF);
    enable_mask = enable;
    cfg_write(A_CONTROL, {24'h0, enable, 4'h1});
  endtask

  task automatic wait_state(bit [31:0] mask, bit [31:0] value, int limit, string what);
    bit [31:0] data;
    longint deadline = cycle + limit;
    cfg_read(A_CARRIER_STATE, data);
    while ((data & mask) != value && cycle < deadline) begin
      cycles(64);
      cfg_read(A_CARRIER_STATE, data);
    end
    if ((data & mask) != value)
      fail($sformatf("%s: CARRIER_STATE reads %02h, expected %02h under mask %02h", what, data, value, mask));
  endtask

  string part_names[9] = '{"FRAGMENTS", "CRC_ERRORS", "LENGTH_ERRORS", "CUT_SHORT", "OUTLIERS",
                           "LINE_FULL", "LATE", "HEAD_DROPS", "RESET_DROPS"};
  string top_names[6] = '{"FRAGMENTS", "PACKETS", "CYCLIC", "ABORTED", "DISCARDED", "MERGE_STALLS"};

`ifdef BRX_LAYOUT_REV2
  // EGRESS_HELD against the model's flag at the read's access cycle. Where
  // that cycle is known only to a range, either value the range allows is
  // accepted. A case that needs one outcome gives it as expected.
  function automatic void judge_held(bit [31:0] value, string when, int expected = -1);
    bit early;
    bit late;
    early = model.held_at(access_cycle);
    late = model.held_at(access_exact ? access_cycle : access_done_cycle);
    if (value > 1 || (value[0] != early && value[0] != late))
      fail($sformatf("%s: EGRESS_HELD reads %08h, the egress port gives %0d", when, value, early));
    else if (expected >= 0 && value != 32'(expected))
      fail($sformatf("%s: EGRESS_HELD reads %0d, the case needs %0d", when, value, expected));
  endfunction

  task automatic check_held(string when, int expected = -1);
    bit [31:0] value;
    cfg_read(A_EGRESS_HELD, value);
    judge_held(value, when, expected);
  endtask

`endif
  task automatic check_counters(string when);
    bit [31:0] value;
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < P_COUNTERS; c++) begin
        cfg_read(part_reg(n, R_COUNTERS + c), value);
        if (!model.part_ok(n, c, value))
          fail($sformatf("%s: carrier %0d %s reads %0d, expected %s", when, n, part_names[c], value,
                         model.range_text(model.part_low[n][c], model.part_high[n][c])));
      end
    for (int c = 0; c < T_COUNTERS; c++) begin
      cfg_read(A_FRAGMENTS + 12'(c), value);
      if (!model.top_ok(c, value))
        fail($sformatf("%s: top %s reads %0d, expected %s", when, top_names[c], value,
                       model.range_text(model.top_low[c], model.top_high[c])));
    end
`ifdef BRX_LAYOUT_REV2
    check_held(when);
`endif
  endtask

  task automatic read_counter(int n, int c, output bit [31:0] value);
    cfg_read(part_reg(n, R_COUNTERS + c), value);
  endtask

  // counters that only a test can judge are set from the register
  task automatic adopt_counter(int n, int c);
    bit [31:0] value;
    read_counter(n, c, value);
    model.part_set(n, c, value);
  endtask

  task automatic adopt_top(int c);
    bit [31:0] value;
    cfg_read(A_FRAGMENTS + 12'(c), value);
    model.top_set(c, value);
  endtask

  longint target_read_cycle = 0;

  // A snapshot of the target inputs is taken twice, and only a snapshot that
  // did not change in between is judged against the automatic rule.
  task automatic check_target_rule(string when, bit [31:0] guard, bit [31:0] hold_span, output bit [31:0] target,
                                   input int tolerance = 0);
    bit [31:0] state[2];
    bit [31:0] dly_max[2][4];
    bit [31:0] read_target[2];
    bit [31:0] expected;
    bit [31:0] inputs[4];
    bit expected_valid;
    bit stable = 0;
    int attempts = (tolerance == 0) ? 6 : 2;
    target = 0;
    for (int attempt = 0; attempt < attempts && !stable; attempt++) begin
      for (int pass = 0; pass < 2; pass++) begin
        cfg_read(A_CARRIER_STATE, state[pass]);
        for (int n = 0; n < 4; n++)
          cfg_read(part_reg(n, R_DLY_MAX), dly_max[pass][n]);
        cfg_read(A_TARGET, read_target[pass]);
        target_read_cycle = cycle;
      end
      stable = state[0] == state[1] && read_target[0] == read_target[1];
      for (int n = 0; n < 4; n++)
        if (dly_max[0][n] != dly_max[1][n])
          stable = 0;
    end
    // while every sample drifts, a snapshot can straddle a tick; it is then judged within a tolerance
    if (!stable && tolerance == 0) begin
      fail($sformatf("%s: the target inputs never held still for a snapshot", when));
      return;
    end
    for (int n = 0; n < 4; n++)
      inputs[n] = dly_max[1][n];
    expected = model.auto_target(enable_mask, state[1][3:0], inputs, guard, hold_span, read_target[1], state[1][4],
                                 expected_valid);
    target = read_target[1];
    if (state[1][4] != expected_valid || (expected_valid && (stable ? read_target[1] != expected
                                                             : (wrap_diff(read_target[1], expected) > tolerance
                                                                || wrap_diff(read_target[1], expected) < -tolerance))))
      fail($sformatf("%s: TARGET %08h valid %0d, the rule gives %08h valid %0d (dly_valid %04b, DLY_MAX %08h %08h %08h %08h)",
                     when, read_target[1], state[1][4], expected, expected_valid, state[1][3:0], inputs[0], inputs[1],
                     inputs[2], inputs[3]));
  endtask

  // ------------------------------------------------------------------
  // bring-up

  task automatic bring_up();
    // resets fall just after time zero so that every asynchronous reset acts;
    // each carrier clock gives its idle beats inside them
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int n = 0; n < 4; n++)
      rx_rst_n[n] = 1'b0;
    core_in_reset = 1;
    core_strobe_from = NEVER;
    for (int n = 0; n < 4; n++) begin
      rx_in_reset[n] = 1;
      rx_strobe_from[n] = NEVER;
      carrier_gate(n);
      reset_burst(n, min_rx_reset(n));
    end
    repeat (4) @(posedge core_clk);
    monitor_on = 1;
    cfg_monitor_on = 1;
    #300;
    cfg_rst_n = 1'b1;
    for (int n = 0; n < 4; n++)
      release_rx_reset(n);
    #37;
    release_core_reset();
    cycles(24);
  endtask

  // ==================================================================
  // workload: four carriers at full rate with two-word fragments

  task automatic test_workload();
    fragment probe;
    fragment probes[$];
    int latency;
    int worst = -1000;
    int read_to_egress;
    real load;
    real offered;
    bit [31:0] target;
    watchdog_us = 250;
    phase = "workload setup";
    delay = '{200, 230, 260, 290};
    set_all(R_SAMPLE_INTERVAL, 256);
    manual_target(450);

    // latency with no contention
    phase = "latency";
    for (int n = 0; n < 4; n++) begin
      probe = make_fragment(n, 1, 1, 1, 0, 7);
      probes.push_back(probe);
      void'(far_send(n, probe, cycle));
      cycles(120);
    end
    probe = make_fragment(0, 32, 1, 1, 0, 7);
    probes.push_back(probe);
    void'(far_send(0, probe, cycle));
    drain("latency probes", 3000);
    foreach (probes[i]) begin
      if (!first_word_time.exists(probes[i].id)) begin
        fail($sformatf("no payload word of %s", probes[i].describe()));
        continue;
      end
      latency = int'(32'(first_word_time[probes[i].id]) - (probes[i].ts + target_manual));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE release_to_egress_cycles %0d", worst);
    if (worst > 18)
      fail($sformatf("first payload word %0d cycles after release, the limit is 18", worst));

    // The first payload read is issued in the cycle in which the release
    // condition holds on the partition's own tb_time, so the read cycle is
    // the release cycle counted here plus the time base's lag at the
    // partition, which no port shows.
    read_to_egress = worst - PARTITION_TIME_LAG;
    $display("FIGURE read_to_egress_cycles %0d", read_to_egress);
    if (read_to_egress > READ_TO_EGRESS)
      fail($sformatf("first payload word %0d cycles after its delay-line read, the specification gives %0d",
                     read_to_egress, READ_TO_EGRESS));

    // acquisition at a light load
    phase = "acquisition";
    for (int n = 0; n < 4; n++) begin
      gen_len_low[n] = 1;
      gen_len_high[n] = 1;
      gen_gap_low[n] = 30;
      gen_gap_high[n] = 60;
    end
    start_traffic(4'hF);
    cycles(1400);
    drain("acquisition traffic");
    wait_state(32'h1F, 32'h1F, 2000, "acquisition");

    // full rate under the automatic target
    phase = "full rate";
    auto_target(4'hF);
    cycles(20);
    check_target_rule("automatic target before the load", 16, 4096, target);
    window_start_count = egress_payload + 400;
    window_end_count = egress_payload + 2200;
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 640; i++)
        send_now(n, make_fragment(n, 1, 1, 1, 0, 7));
    drain("full-rate traffic", 12000);
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle)
      fail("the measurement window was not reached");
    else begin
      load = 200.0 * real'(window_end_count - window_start_count) / real'(window_end_cycle - window_start_cycle);
      $display("FIGURE merge_load_pct %0.2f", load);
      // the carriers offer 85.1% at the design's period, and less at a shorter one
      offered = 100.0 * core_period / rx_period[0];
      if (load < ((offered >= 85.0) ? 85.0 : offered - 0.1))
        fail($sformatf("merge load %0.2f%%, at least 85%% expected", load));
    end
    model.top_set(T_MERGE_STALLS, 0);
    check_counters("after the workload");
  endtask

  // ==================================================================
  // error injection on the carrier ports

  task automatic test_errors();
    fragment f;
    fragment exact[4];
    int flips[4] = '{63, 30, 12, 7};
    watchdog_us = 250;
    phase = "errors setup";
    delay = '{80, 110, 140, 170};
    set_all(R_SAMPLE_INTERVAL, 256);
    set_all(R_SAMPLE_TIMEOUT, 4);
    manual_target(500);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int n = 0; n < 4; n++) begin
      gen_len_low[n] = 1;
      gen_len_high[n] = 8;
      gen_gap_low[n] = 20;
      gen_gap_high[n] = 50;
    end
    start_traffic(4'hF);
    wait_state(32'h0F, 32'h0F, 3000, "acquisition");

    // CRC errors, one bit of the header each
    phase = "crc errors";
    for (int i = 0; i < 4; i++) begin
      f = make_fragment(0, rnd_range(1, 6), 1, 1, 0, -1, FATE_CRC);
      f.crc_flip = flips[i];
      void'(far_send(0, f, cycle));
      cycles(60);
    end

    // fragments cut short by a new strobe, inside a word and at a word edge
    phase = "cut short";
    f = make_fragment(1, 8, 1, 1, 0, -1, FATE_CUT);
    f.cut_beats = 13;
    void'(far_send(1, f, cycle));
    void'(far_send(1, make_fragment(1, 3), cycle));
    cycles(80);
    f = make_fragment(1, 4, 1, 1, 0, -1, FATE_CUT);
    f.cut_beats = 8;
    void'(far_send(1, f, cycle));
    void'(far_send(1, make_fragment(1, 2), cycle));
    cycles(80);

    // extra beats after a complete fragment
    phase = "extra beats";
    f = make_fragment(2, 3);
    f.extra_beats = 5;
    void'(far_send(2, f, cycle));
    cycles(60);
    f = make_fragment(2, 1, 1, 1, 0, 7);
    f.extra_beats = 1;
    void'(far_send(2, f, cycle));
    cycles(60);
    f = make_fragment(2, 2);
    f.extra_beats = 4;
    void'(far_send(2, f, cycle));
    cycles(60);

    // wild timestamps with a good CRC while the tracker holds a window
    phase = "wild timestamps";
    f = make_fragment(3, 2, 1, 1, 0, -1, FATE_OUTLIER);
    f.ts_offset = 32'h4000_0000;
    void'(far_send(3, f, cycle));
    cycles(80);
    f = make_fragment(3, 2, 1, 1, 0, -1, FATE_OUTLIER);
    f.ts_offset = -32'sh4000_0000;
    void'(far_send(3, f, cycle));
    cycles(80);
    f = make_fragment(3, 4, 1, 1, 0, -1, FATE_OUTLIER);
    f.ts_offset = 32'd6000;
    void'(far_send(3, f, cycle));
    cycles(80);
    f = make_fragment(0, 1, 1, 1, 0, 7, FATE_OUTLIER);
    f.ts_offset = 32'h4000_0000;
    void'(far_send(0, f, cycle));
    cycles(300);
    wait_state(32'h1F, 32'h1F, 10, "after the wild timestamps");

    // first header after carrier 1's history clears has a wild timestamp
    phase = "first header after a timeout";
    stop_traffic(4'h2);
    cycles(200);
    wait_state(32'h02, 32'h00, 3000, "carrier 1 quiet past the timeout");
    f = make_fragment(1, 3, 1, 1, 0, -1, FATE_HEAD);
    f.ts_offset = 32'h4000_0000;
    void'(far_send(1, f, cycle));
    cycles(100);
    start_traffic(4'h2);
    wait_state(32'h02, 32'h02, 3000, "carrier 1 acquires again");
    cycles(400);
    drain("error injection", 6000);

    // core_clk stalls for 30 beats while carrier 0 sends, so its FIFO fills
    // and beats are lost. The strobe of the fragment right behind it then
    // cuts it short.
    phase = "carrier FIFO full";
    for (int n = 0; n < 4; n++) begin
      f = make_fragment(n, 16, 1, 1, 0, -1, FATE_CUT);
      void'(far_send(n, f, cycle));
      while (current[n] != f || beat_pos[n] < 4)
        @(posedge core_clk);
      send_now(n, make_fragment(n, 3));
      @(negedge core_clk);
      core_run = 0;
      #(30 * rx_period[n]);
      core_run = 1;
      drain("after the FIFO was full", 3000);
    end

    // The FIFO fills again and the carrier clock then stops until the next
    // fragment. The full flag is still stale at that fragment's first edges,
    // so it loses its header and must vanish whole. The cut fragment is
    // closed by the header after it.
    phase = "carrier FIFO full, then the carrier clock stops";
    f = make_fragment(0, 3, 1, 1, 0, -1, FATE_CUT);
    void'(far_send(0, f, cycle));
    while (current[0] != f || beat_pos[0] < 4)
      @(posedge core_clk);
    @(negedge core_clk);
    core_run = 0;
    #(22 * rx_period[0]);
    core_run = 1;
    void'(far_send(0, make_fragment(0, 3, 1, 1, 0, -1, FATE_LOST), cycle + 20));
    cycles(200);
    void'(far_send(0, make_fragment(0, 2), cycle + 20));
    drain("after the carrier clock stopped", 3000);

    // With core_clk stopped and every FIFO empty, each carrier writes a
    // one-word fragment, exactly eight beats, and then the strobe of the next
    // one. The first must pass whole and the second vanish. The carrier clock
    // then runs idle until the stale full flag has cleared. A fragment with
    // one extra beat moves the read pointer by one beat between rounds, so
    // the four rounds meet the full flag at every position of the Gray code.
    phase = "carrier FIFO exactly full";
    for (int round = 0; round < 4; round++) begin
      wait_carriers_idle();
      cycles(40);
      for (int n = 0; n < 4; n++) begin
        exact[n] = make_fragment(n, 1, 1, 1, 0, 7);
        send_now(n, exact[n]);
        send_now(n, make_fragment(n, 1, 1, 1, 0, 7, FATE_LOST));
      end
      // stopped within a cycle of the first beat, before any beat can cross
      do
        @(negedge core_clk);
      while (current[0] != exact[0] || current[1] != exact[1] || current[2] != exact[2] || current[3] != exact[3]);
      core_run = 0;
      #(24 * 10.0);
      core_run = 1;
      for (int n = 0; n < 4; n++)
        force_until[n] = $realtime + 8 * rx_period[n];
      cycles(60);
      for (int n = 0; n < 4; n++) begin
        f = make_fragment(n, 1, 1, 1, 0, 7);
        f.extra_beats = 1;
        void'(far_send(n, f, cycle));
      end
    end
    for (int n = 0; n < 4; n++)
      void'(far_send(n, make_fragment(n, 2), cycle + 40));
    drain("after the FIFO was exactly full", 3000);
    check_counters("after error injection");
  endtask

  // ==================================================================
  // overflow: frame store full under backpressure, delay line at and beyond its span

  task automatic test_overflow();
    bit [31:0] level;
    bit [31:0] highest = 0;
    bit [31:0] stalls;
    bit [31:0] line_level;
    bit [31:0] line_highest = 0;
    bit [31:0] target;
    bit [31:0] full_count;
    fragment f;
    int wait_span = 4640;
    longint deadline;
    int unsigned first_id;
    watchdog_us = 600;

    // frame store
    phase = "frame store full";
    delay = '{80, 100, 120, 140};
    manual_target(400);
    ready_mode = READY_LOW;
    // fragments held behind a stalled merge are already due at the release register
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 380; i++)
        send_now(n, make_fragment(n, 1, 1, 1, 0, 7));
    deadline = cycle + 3900;
    while (cycle < deadline) begin
      cfg_read(A_FS_LEVEL, level);
      if (level > highest)
        highest = level;
      cycles(100);
    end
    if (highest != 2048)
      fail($sformatf("FS_LEVEL reached %0d under backpressure, the frame store holds 2048 words", highest));
    if (highest > 2048)
      fail("FS_LEVEL above the frame store's size");
    cfg_read(A_MERGE_STALLS, stalls);
    if (stalls == 0)
      fail("MERGE_STALLS stayed zero while the frame store was full");
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    drain("backlog after backpressure", 12000);
    ready_mode = READY_ALWAYS;
    expect_reg(A_FS_LEVEL, 0, "FS_LEVEL after the backlog");
    adopt_top(T_MERGE_STALLS);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
    check_counters("after the frame store was full");
    // a clearing write takes MERGE_STALLS back to zero once the merge runs freely
    cfg_write(A_MERGE_STALLS, 32'h0);
    model.top_set(T_MERGE_STALLS, 0);
    expect_reg(A_MERGE_STALLS, 0, "MERGE_STALLS after a clearing write");

    // delay line span: carrier 1 runs 4468 cycles behind carrier 0
    phase = "delay line at its span";
    rx_reset(1, min_rx_reset(1));
    cycles(40);
    set_delay(1, delay[0] + wait_span - 16 - TRANSFER_ALLOWANCE);
    set_all(R_SAMPLE_INTERVAL, 256);
    auto_target(4'h3);
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);

    // carrier 1 acquires first, so that the hold span covers it
    gen_len_low[1] = 1;
    gen_len_high[1] = 1;
    gen_gap_low[1] = 60;
    gen_gap_high[1] = 90;
    gen_lead[1] = delay[1] - 20;
    start_traffic(4'h2);
    wait_state(32'h12, 32'h12, 4000, "carrier 1 acquires");
    gen_len_low[0] = 1;
    gen_len_high[0] = 1;
    gen_gap_low[0] = 60;
    gen_gap_high[0] = 90;
    start_traffic(4'h1);
    wait_state(32'h13, 32'h13, 4000, "carrier 0 acquires");
    stop_traffic(4'h1);
    wait_generator(0);
    cycles(100);
    check_target_rule("span target", 16, 4096, target);

    // 33-word fragments back to back on carrier 0
    for (int i = 0; i < 40; i++)
      send_now(0, make_fragment(0, 32, 1, 1, 0, 7));
    while (job_q[0].size() > 0)
      begin
        cfg_read(part_reg(0, R_LINE_LEVEL), line_level);
        if (line_level > line_highest)
          line_highest = line_level;
        cycles(150);
      end
    read_counter(0, P_LINE_FULL, full_count);
    if (full_count != 0)
      fail($sformatf("LINE_FULL counted %0d at the delay line's span", full_count));
    note($sformatf("delay line held up to %0d words at its span", line_highest));

    // the guard pushes the wait beyond the span: whole fragments drop
    phase = "delay line beyond its span";
    cfg_write(A_GUARD, 16 + 330);
    for (int i = 0; i < 22; i++)
      send_now(0, make_fragment(0, 32, 1, 1, 0, 7, FATE_MAYBE_FULL));
    while (job_q[0].size() > 0)
      begin
        cfg_read(part_reg(0, R_LINE_LEVEL), line_level);
        if (line_level > line_highest)
          line_highest = line_level;
        cycles(150);
      end
    if (line_highest > 1024)
      fail($sformatf("LINE_LEVEL reads %0d, above the line's 1024 words", line_highest));
    stop_traffic(4'h2);
    wait_generator(1);
    wait_carriers_idle();
    cycles(600);
    read_counter(0, P_LINE_FULL, full_count);
    if (full_count == 0)
      fail("no fragment dropped with the wait beyond the delay line's span");
    note($sformatf("%0d fragments dropped beyond the span", full_count));

    // flush the lines with a low manual target
    manual_target(0);
    drain("delay line flush", 8000);
    check_counters("after the delay line overflowed");

    // Each line is filled to 20 free words. A fragment of 21 words is then
    // dropped whole, a probe of three words passes, and one of 17 words
    // fills the line exactly. The probe's payload words carry 31 in the
    // header's length field (bits 31:27), which must not count against the
    // free space.
    phase = "fragment into a nearly full delay line";
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LINE_FULL);
    rx_reset(1, min_rx_reset(1));
    cycles(40);
    set_delay(1, 100);
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);
    manual_target(7000);
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 30; i++)
        send_now(n, make_fragment(n, 32, 1, 1, 0, 7));
    wait_carriers_idle(8000);
    cycles(20);
    for (int n = 0; n < 4; n++) begin
      cfg_read(part_reg(n, R_LINE_LEVEL), line_level);
      send_now(n, make_fragment(n, 1024 - int'(line_level) - 21, 1, 1, 0, 7));
    end
    wait_carriers_idle(2000);
    cycles(20);
    for (int n = 0; n < 4; n++) begin
      expect_reg(part_reg(n, R_LINE_LEVEL), 1024 - 20, $sformatf("carrier %0d LINE_LEVEL ahead of the probe", n));
      f = make_fragment(n, 20, 1, 1, 0, 7, FATE_LOST);
      f.label = "one word too long";
      send_now(n, f);
      model.part_add(n, P_LINE_FULL, 1, 1);
      first_id = next_id;
      next_id = 32'h00F8_0000 + first_id;
      f = make_fragment(n, 2, 1, 1, 0, 7);
      f.label = "probe";
      send_now(n, f);
      next_id = first_id;
      f = make_fragment(n, 16, 1, 1, 0, 7);
      f.label = "exact fit";
      send_now(n, f);
    end
    wait_carriers_idle(2000);
    manual_target(0);
    drain("nearly full delay line", 12000);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
    check_counters("after the nearly full delay line");
  endtask

  // ==================================================================
  // merge order

  task automatic order_group(longint tau, int lengths[4], string label);
    fragment f;
    bit [31:0] ts = farend_ts(tau);
    for (int n = 0; n < 4; n++) begin
      f = make_fragment(n, lengths[n]);
      f.ts = ts;
      f.ts_fixed = 1;
      f.label = $sformatf("%s c%0d", label, n);
      void'(far_send(n, f, tau));
    end
  endtask

  // ------------------------------------------------------------------
  // merge pipeline cases: fragments whose release condition first holds in
  // a chosen cycle, and frame-store stalls

  typedef struct {
    int carrier;
    int due;
    int length;
  } due_fragment_t;

  int case_wait = 300;
  localparam int STALL_RESUME_LOW = 3;
  localparam int STALL_RESUME_HIGH = 5;

  // Stamped at its far-end send time and sent then, so its delay sample is
  // the carrier's own. Cycle zero + due is where its release condition first
  // holds under the manual target of case_wait.
  function automatic void send_due(due_fragment_t d, longint zero, string label);
    fragment f;
    longint due = zero + d.due;
    f = make_fragment(d.carrier, d.length, 1, 1, 0, 7);
    f.ts = farend_ts(due - case_wait);
    f.ts_fixed = 1;
    f.label = label;
    void'(far_send(d.carrier, f, due - case_wait));
  endfunction

  // Brings the frame store to target words with egress held and nothing
  // left in the merge. At 2047 fs_ready is low. A filler of 2047 - level
  // words always passes the merge whole, whatever gaps it has.
  task automatic fill_store(int n, int target, string what);
    bit [31:0] level;
    bit [31:0] again;
    int words;
    int length;
    longint deadline = cycle + 30000;
    ready_mode = READY_LOW;
    for (int c = 0; c < 4; c++)
      model.part_unknown(c, P_LATE);
    forever begin
      wait_carriers_idle();
      do begin
        cfg_read(A_FS_LEVEL, level);
        cycles(case_wait + 40);
        cfg_read(A_FS_LEVEL, again);
      end while (again != level && cycle < deadline);
      if (level >= target || cycle >= deadline)
        break;
      words = target - int'(level);
      // one word short: let one payload word leave egress first
      if (words == 1) begin
        pulse_cycle = cycle + 2;
        ready_mode = READY_PULSE;
        cycles(8);
        ready_mode = READY_LOW;
        continue;
      end
      // whole fragments on every carrier first, the rest on carrier n
      while (words > 200) begin
        for (int c = 0; c < 4; c++)
          send_now(c, make_fragment(c, 32, 1, 1, 0, 7));
        words -= 4 * 33;
      end
      while (words > 0) begin
        length = (words > 33) ? 33 : words;
        if (words - length == 1)
          length = words - 2;
        send_now(n, make_fragment(n, length - 1, 1, 1, 0, 7));
        words -= length;
      end
    end
    if (level != target)
      fail($sformatf("%s: FS_LEVEL reads %0d, the stall case needs %0d", what, level, target));
  endtask

  // One case: the fragments in list, due relative to cycle zero. With
  // resume >= 0 the frame store holds level words at zero, with egress held
  // until cycle zero + resume, and fs_ready is high a fixed number of cycles
  // after that.
  task automatic due_case(string label, due_fragment_t list[$], int resume = -1, int level = 2047);
    longint zero;
    int count[4] = '{0, 0, 0, 0};
    if (resume >= 0)
      fill_store(3, level, label);
    zero = cycle + case_wait + 20;
    foreach (list[i]) begin
      send_due(list[i], zero, $sformatf("%s c%0d.%0d", label, list[i].carrier, count[list[i].carrier]));
      count[list[i].carrier]++;
    end
    if (resume >= 0) begin
      pulse_cycle = zero + resume;
      ready_mode = READY_FROM;
    end
    wait_cycle(zero + 80);
  endtask

  function automatic due_fragment_t due_at(int n, int due, int length = 1);
    due_fragment_t d;
    d.carrier = n;
    d.due = due;
    d.length = length;
    return d;
  endfunction

  // The pipeline model's counterexamples, mid-run with every credit in the
  // partitions. Cycle 0 is the cycle in which carrier 0's first fragment
  // becomes due, and every fragment has one payload word unless a length is
  // given. Each case must leave in stamp order.
  task automatic pipeline_cases();
    due_fragment_t list[$];
    int resume;
    phase = "pipeline cases";
    manual_target(case_wait);
    ready_mode = READY_ALWAYS;

    // hold at the last word, which has just arrived (pipeline_no_fresh)
    list = '{due_at(0, 0), due_at(0, 1), due_at(1, 1)};
    due_case("last word fresh", list);

    // hold one cycle later, the header behind it has just arrived
    // (pipeline_no_watch)
    list = '{due_at(0, 0), due_at(0, 2), due_at(1, 2)};
    due_case("header behind fresh", list);

    // hold at the last word with the header right behind it, both just
    // arrived, after a choice made while another fragment ended
    // (pipeline_no_second)
    list = '{due_at(0, 0), due_at(0, 3), due_at(1, 2), due_at(1, 2)};
    due_case("second word fresh", list);

    // hold after an idle choice whose carrier had a second header queued
    // (pipeline_no_recheck)
    list = '{due_at(0, 0), due_at(0, 1), due_at(1, 0), due_at(1, 0)};
    due_case("recheck", list);
    drain("pipeline cases without stalls");

    // The stall cases hold egress until the frame store is full or nearly
    // so. Egress then starts in three neighbouring cycles, one of which ends
    // the stall in the trace's cycle.
    phase = "pipeline stall cases";
    for (resume = STALL_RESUME_LOW; resume <= STALL_RESUME_HIGH; resume++) begin
      // staging as deep as the loop, stall in cycles 4 to 9 (pipeline_depth6)
      list = '{due_at(0, 0), due_at(0, 0), due_at(0, 0), due_at(0, 0), due_at(1, 11)};
      due_case($sformatf("depth %0d", resume), list, resume + 10);

      // equal stamps released together, stall in cycles 4 to 7
      // (pipeline_depth6_tie)
      list = '{due_at(0, 0), due_at(0, 0), due_at(0, 0), due_at(0, 0), due_at(1, 9)};
      due_case($sformatf("tie %0d", resume), list, resume + 8);

      // a loop one cycle longer than the RTL's with staging as deep as it
      // (pipeline_loop7). Carrier 0's first fragment leaves in cycles 4 and
      // 5, then the store is full until cycle 11.
      list = '{due_at(0, 0), due_at(0, 0), due_at(0, 0), due_at(0, 0), due_at(0, 0), due_at(1, 14)};
      due_case($sformatf("loop %0d", resume), list, resume + 12, 2046);

      // four headers queued on carrier 1 behind a stalled fragment of
      // carrier 0 (pipeline_queue3). The store has room for three words, so
      // carrier 0's fragment stalls after its second payload word.
      list = '{due_at(0, 0, 4), due_at(1, 0), due_at(1, 0), due_at(1, 0), due_at(1, 0)};
      due_case($sformatf("queue %0d", resume), list, resume + 16, 2045);
    end
    ready_mode = READY_ALWAYS;
    drain("pipeline stall cases");
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
  endtask

  // Three candidates at once with stamps B, B + 2^31 and B + 2^30 on carriers
  // 0, 1 and 2. They can never be due together under one target, so they
  // are released one at a time by two target steps of -2^30 while carrier
  // 3's fragment is held in the merge by a full frame store. Each pair then
  // compares as carrier 1 before 0, 0 before 2 and 2 before 1. The merge must
  // send carrier 0 first and count one in CYCLIC, then carrier 2 and 1.
  task automatic cyclic_case();
    fragment f;
    bit [31:0] base;
    bit [31:0] offsets[3] = '{32'h0, 32'h4000_0000, 32'h8000_0000};
    int carriers[3] = '{0, 2, 1};
    bit [31:0] level;
    longint start;
    phase = "cyclic order";
    manual_target(case_wait);

    // no window, so no stamp is an outlier, and no release limit
    fill_store(3, 2037, "cyclic order");
    for (int n = 0; n < 3; n++)
      rx_reset(n, min_rx_reset(n));
    cycles(40);
    for (int n = 0; n < 3; n++)
      cfg_write(part_reg(n, R_RELEASE_LIMIT), 32'h7FFF_FFFF);

    // carrier 3's fragment stops in the merge with the store full
    send_now(3, make_fragment(3, 32, 1, 1, 0, 7));
    wait_carriers_idle();
    cycles(case_wait + 80);
    cfg_read(A_FS_LEVEL, level);
    if (level < 2047)
      fail($sformatf("cyclic order: FS_LEVEL reads %0d, carrier 3's fragment did not stall the merge", level));

    // B is due under the present target, the others are not
    start = cycle;
    base = farend_ts(start);
    for (int i = 0; i < 3; i++) begin
      f = make_fragment(carriers[i], 1, 1, 1, 0, 7);
      f.ts = base + offsets[i];
      f.ts_fixed = 1;
      f.order_last = 1;
      f.label = $sformatf("cyclic c%0d", carriers[i]);
      void'(far_send(carriers[i], f, start - delay[carriers[i]] + 10 * i));
    end
    wait_carriers_idle();
    cycles(case_wait + 40);
    for (int step = 0; step < 2; step++) begin
      target_manual = target_manual - 32'h4000_0000;
      cfg_write(A_TARGET_MANUAL, target_manual);
      cycles(40);
    end
    model.top_add(T_CYCLIC, 1, 1);

    // back to a target near the far end's time, then the merge goes on
    manual_target(case_wait);
    ready_mode = READY_ALWAYS;
    drain("cyclic order");
    for (int n = 0; n < 3; n++)
      cfg_write(part_reg(n, R_RELEASE_LIMIT), 8192);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
  endtask

  task automatic test_order();
    fragment f;
    longint tau;
    longint start;
    int lengths[4];
    int carrier;
    int pieces;
    int stamps[8] = '{1000, 1000, 1001, 1011, 1021, 1031, 1035, 1041};
    int order_carriers[8] = '{2, 3, 0, 0, 0, 0, 1, 0};
    watchdog_us = 900;
    phase = "order setup";
    delay = '{60, 90, 120, 150};

    // far-end time wraps through zero early in the run
    far_base = -cycle - 2500;
    manual_target(450);
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // packets of one to four fragments across carriers while the timestamp wraps
    phase = "timestamp wrap";
    far_cursor = cycle;
    while (farend_ts(far_cursor) >= 32'hFFFF_F000 || farend_ts(far_cursor) < 32'd100) begin
      pieces = rnd_range(1, 4);
      for (int p = 0; p < pieces; p++) begin
        carrier = rnd_range(0, 3);
        f = make_fragment(carrier, rnd_range(1, 12), p == 0, p == pieces - 1, p);
        void'(far_next(carrier, f, rnd_range(1, 12)));
      end
      while (far_cursor > cycle + 60)
        @(posedge core_clk);
    end
    drain("timestamp wrap");

    // R1: two 33-word fragments at 1000, then carrier 0 and carrier 1 behind them
    phase = "staging depth case";
    tau = cycle + 40 + longint'(wrap_diff(32'd1000, farend_ts(cycle + 40)));
    if (tau < cycle + 40)
      fail("the far-end time passed 1000 before the staging depth case");
    for (int i = 0; i < 8; i++) begin
      f = make_fragment(order_carriers[i], (stamps[i] == 1000) ? 32 : 1, 1, 1, 0, 7);
      f.ts = stamps[i];
      f.ts_fixed = 1;
      f.label = $sformatf("ts %0d", stamps[i]);
      void'(far_send(order_carriers[i], f, tau + stamps[i] - 1000));
    end
    drain("staging depth case");

    // equal timestamps on all carriers
    phase = "equal timestamps";
    start = cycle + 10;
    for (int g = 0; g < 12; g++) begin
      for (int n = 0; n < 4; n++)
        lengths[n] = rnd_range(1, 32);
      order_group(start + 170 * g, lengths, $sformatf("group %0d", g));
    end
    drain("equal timestamps");

    // R8: the target drops while equal timestamps wait on every carrier
    phase = "target change";
    ready_mode = READY_ALWAYS;
    for (int g = 0; g < 8; g++) begin
      manual_target(1500);
      tau = cycle + 5;
      for (int n = 0; n < 4; n++)
        lengths[n] = (g % 2 == 0) ? rnd_range(1, 32) : 1 + (3 - n) * 8;
      order_group(tau, lengths, $sformatf("target drop %0d", g));
      wait_cycle(tau + 150 + 320);
      if (g % 3 == 0)
        manual_target(600 + 10 * g);
      else
        manual_target(-300);
      drain("target change");
    end

    pipeline_cases();
    cyclic_case();
    check_counters("after the order cases");
  endtask

  // ==================================================================
  // target: a fragment's own transfer time (R2)

  task automatic rate_groups(int count, int spacing, bit [3:0] extra);
    fragment f;
    longint start = cycle + 20;
    int lengths[4];
    for (int g = 0; g < count; g++) begin
      lengths = '{1, 1, 1, 32};
      order_group(start + spacing * g, lengths, $sformatf("group %0d", g));
      for (int k = 1; k < 4; k++)
        if (extra[k - 1]) begin
          f = make_fragment(rnd_range(0, 2), 1);
          void'(far_send(f.carrier, f, start + spacing * g + k * spacing / 4));
        end
      while (far_free[3] > cycle + 2 * spacing)
        @(posedge core_clk);
    end
  endtask

  task automatic check_word_period(int low, int high, string when);
    bit [31:0] period;
    bit [31:0] dly_max;
    bit [31:0] window_min;
    int allowance;
    int span;
    cfg_read(part_reg(3, R_WORD_PERIOD), period);
    if (period < low || period > high)
      fail($sformatf("%s: WORD_PERIOD of carrier 3 reads %0d, expected %0d to %0d", when, period, low, high));
    cfg_read(part_reg(3, R_DLY_MAX), dly_max);
    cfg_read(part_reg(3, R_WINDOW_MIN), window_min);
    allowance = 4 * int'(period) + int'(period) / 8;
    span = int'(dly_max - window_min) - allowance;
    if (span < -2 || span > 12)
      fail($sformatf("%s: DLY_MAX %0d minus WINDOW_MIN %0d is %0d over the 33-word allowance %0d", when, dly_max,
                     window_min, span, allowance));
  endtask

  task automatic test_target_rate();
    bit [31:0] target;
    bit [31:0] period;
    fragment f;
    watchdog_us = 300;
    phase = "rate setup";
    delay = '{300, 300, 300, 300};
    set_all(R_SAMPLE_INTERVAL, 256);
    set_all(R_SAMPLE_TIMEOUT, 64);
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);

    // acquisition, with 33-word fragments on carrier 3 from the start
    phase = "rate acquisition";
    for (int n = 0; n < 3; n++) begin
      gen_len_low[n] = 1;
      gen_len_high[n] = 1;
      gen_gap_low[n] = 40;
      gen_gap_high[n] = 80;
    end
    start_traffic(4'h7);
    for (int i = 0; i < 8; i++)
      void'(far_send(3, make_fragment(3, 32), cycle));
    wait_state(32'h1F, 32'h1F, 4000, "acquisition");
    drain("rate acquisition");
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);

    // 100 MHz
    phase = "33-word fragments at 100 MHz";
    check_word_period(37, 38, "100 MHz");
    check_target_rule("100 MHz", 16, 4096, target);
    rate_groups(16, 170, 3'b111);
    drain("33-word fragments at 100 MHz");
    check_counters("at 100 MHz");

    // carrier 3 slows to 50 MHz; its first fragments set the new word period
    phase = "carrier 3 at 50 MHz";
    rx_period[3] = 20.0;
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);
    for (int i = 0; i < 4; i++)
      void'(far_send(3, make_fragment(3, 32), cycle));
    drain("carrier 3 alone at 50 MHz");
    cycles(600);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
    check_word_period(74, 76, "50 MHz");
    check_target_rule("50 MHz", 16, 4096, target);
    phase = "33-word fragments at 50 MHz";
    rate_groups(10, 330, 3'b111);
    drain("33-word fragments at 50 MHz");
    check_counters("at 50 MHz");

    // carriers 0 and 2 slow down as well
    phase = "carriers 0 and 2 at 50 MHz";
    rx_period[0] = 20.0;
    rx_period[2] = 20.0;
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);
    for (int i = 0; i < 2; i++) begin
      void'(far_send(0, make_fragment(0, 32), cycle));
      void'(far_send(2, make_fragment(2, 32), cycle));
    end
    drain("carriers 0 and 2 at 50 MHz");
    for (int n = 0; n < 3; n += 2) begin
      cfg_read(part_reg(n, R_WORD_PERIOD), period);
      if (period < 74 || period > 76)
        fail($sformatf("carrier %0d WORD_PERIOD reads %0d at 50 MHz, expected 74 to 76", n, period));
    end
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
    check_counters("with three carriers at 50 MHz");
    tracker_cases();
  endtask

  // ------------------------------------------------------------------
  // tracker window, acquisition and word period, read back after every sample

  int tick_phase[4] = '{0, 0, 0, 0};
  localparam int TICK = 640;

  // A new SAMPLE_INTERVAL restarts the tick counter, so the tick phase of
  // each carrier is known to a few cycles from the end of the write.
  task automatic restart_ticks();
    for (int n = 0; n < 4; n++) begin
      cfg_write(part_reg(n, R_SAMPLE_INTERVAL), TICK);
      tick_phase[n] = int'(cycle);
    end
  endtask

  // the first tick step whose arrival point lies at least margin cycles ahead
  function automatic int next_step(int n, int margin);
    int step = 1;
    while (longint'(tick_phase[n] + step * TICK + 200) < cycle + margin)
      step++;
    return step;
  endfunction

  // A one-word fragment reaches carrier n's port 200 cycles after tick step,
  // well clear of the ticks, with its sample raised by offset.
  function automatic fragment sample_fragment(int n, int step, int offset);
    fragment f;
    longint arrive = tick_phase[n] + step * TICK + 200;
    f = make_fragment(n, 1, 1, 1, 0, 7);
    f.ts = farend_ts(arrive - delay[n]) - 32'(offset);
    f.ts_fixed = 1;
    void'(far_send(n, f, arrive - delay[n]));
    return f;
  endfunction

  function automatic longint step_end(int step);
    int latest = tick_phase[0];
    for (int n = 1; n < 4; n++)
      if (tick_phase[n] > latest)
        latest = tick_phase[n];
    return longint'(latest + step * TICK + 280);
  endfunction

  function automatic int allowance_of(bit [31:0] period);
    return 4 * int'(period) + int'(period) / 8;
  endfunction

  // The window holds samples first to newest of the list. A sample's
  // distance from the carrier's base shows up to a few cycles late, because
  // the header crosses the carrier FIFO.
  task automatic check_window(int n, int offsets[$], int first, int newest, int base, int allowance, string when);
    bit [31:0] dly_max;
    bit [31:0] window_min;
    bit [31:0] rate;
    int low;
    int high;
    int oldest;
    int tolerance = 6;
    if (newest - first >= HISTORY_DEPTH)
      first = newest - HISTORY_DEPTH + 1;
    oldest = offsets[first];
    low = oldest;
    high = oldest;
    for (int k = first; k <= newest; k++) begin
      if (offsets[k] < low)
        low = offsets[k];
      if (offsets[k] > high)
        high = offsets[k];
    end
    cfg_read(part_reg(n, R_DLY_MAX), dly_max);
    cfg_read(part_reg(n, R_WINDOW_MIN), window_min);
    cfg_read(part_reg(n, R_RATE), rate);
    if (int'(window_min) - base < low - tolerance || int'(window_min) - base > low + tolerance)
      fail($sformatf("%s: carrier %0d WINDOW_MIN is %0d above the base, the window's lowest sample %0d", when, n,
                     int'(window_min) - base, low));
    if (int'(dly_max) - allowance - base < high - tolerance || int'(dly_max) - allowance - base > high + tolerance)
      fail($sformatf("%s: carrier %0d DLY_MAX less the allowance is %0d above the base, the window's highest sample %0d",
                     when, n, int'(dly_max) - allowance - base, high));
    if (int'(rate) < offsets[newest] - oldest - tolerance || int'(rate) > offsets[newest] - oldest + tolerance)
      fail($sformatf("%s: carrier %0d RATE reads %0d, newest minus oldest is %0d", when, n, int'(rate),
                     offsets[newest] - oldest));
  endtask

  // Every carrier's samples climb by 40 a tick past a full window and then
  // fall back. DLY_MAX, WINDOW_MIN and RATE are read after every sample, so
  // each slot of the history is the oldest one once on the way up and once
  // on the way down.
  task automatic window_ramp();
    int offsets[$];
    int base[4];
    int allowance[4];
    bit [31:0] value;
    int first_step;
    phase = "window over a ramp of samples";
    for (int n = 0; n < 4; n++) begin
      rx_period[n] = 10.0;
      model.part_unknown(n, P_LATE);
    end
    manual_target(1200);
    for (int n = 0; n < 4; n++)
      rx_reset(n, min_rx_reset(n));
    restart_ticks();
    for (int n = 0; n < 4; n++) begin
      cfg_read(part_reg(n, R_WORD_PERIOD), value);
      allowance[n] = allowance_of(value);
    end
    for (int k = 0; k < 3; k++)
      offsets.push_back(0);
    for (int k = 1; k <= 14; k++)
      offsets.push_back(40 * k);
    for (int k = 1; k <= 14; k++)
      offsets.push_back(560 - 40 * k);
    first_step = next_step(3, 100);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < offsets.size(); k++)
        void'(sample_fragment(n, first_step + k, offsets[k]));
    for (int k = 0; k < offsets.size(); k++) begin
      wait_cycle(step_end(first_step + k));
      if (k < 2)
        continue;
      for (int n = 0; n < 4; n++) begin
        if (k == 2) begin
          cfg_read(part_reg(n, R_WINDOW_MIN), value);
          base[n] = int'(value);
        end
        check_window(n, offsets, 0, k, base[n], allowance[n], $sformatf("sample %0d of the ramp", k));
      end
      if (k == 2)
        wait_state(32'h0F, 32'h0F, 10, "three agreeing samples");
    end
    drain("window ramp");

    // A first sample 1000 high, then three at the base: the second sample
    // disagrees and starts the count again, so the first never enters the
    // history.
    phase = "acquisition restarted by a disagreeing sample";
    for (int n = 0; n < 4; n++)
      rx_reset(n, min_rx_reset(n));
    offsets = '{1000, 0, 0, 0};
    first_step = next_step(3, 100);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < offsets.size(); k++)
        void'(sample_fragment(n, first_step + k, offsets[k]));
    wait_cycle(step_end(first_step + offsets.size() - 1));
    wait_state(32'h0F, 32'h0F, 10, "three agreeing samples after a disagreeing one");
    for (int n = 0; n < 4; n++)
      check_window(n, offsets, 1, 3, base[n], allowance[n], "acquisition after a disagreeing sample");
    drain("acquisition restarted");

    // ACQUIRE_COUNT of 6: five agreeing samples are not enough
    phase = "acquisition on six samples";
    set_all(R_ACQUIRE_COUNT, 6);
    for (int n = 0; n < 4; n++)
      rx_reset(n, min_rx_reset(n));
    first_step = next_step(3, 100);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 6; k++)
        void'(sample_fragment(n, first_step + k, 0));
    wait_cycle(step_end(first_step + 4));
    wait_state(32'h0F, 32'h00, 10, "five agreeing samples of six");
    wait_cycle(step_end(first_step + 5));
    wait_state(32'h0F, 32'h0F, 10, "six agreeing samples");
    set_all(R_ACQUIRE_COUNT, 3);
    drain("acquisition on six samples");
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
  endtask

  // ACQUIRE_COUNT of 1: the first sample after a carrier reset sets
  // dly_valid, once its window is published. The target is held from manual
  // mode, far ahead. Fragment W on the next carrier is stamped so that it is
  // due under the published target about 150 cycles after the sample, and
  // would be due at once under a target taken before the window is in.
  task automatic single_sample_acquisition();
    fragment sampled;
    fragment waiting;
    fragment judged[2];
    bit [31:0] target;
    bit [31:0] dly_max;
    bit [31:0] window_min;
    bit [31:0] rate;
    bit [31:0] period;
    int step;
    int m;
    int margin;
    longint arrive;
    phase = "acquisition on a single sample";
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);
    for (int n = 0; n < 4; n++) begin
      m = (n + 1) % 4;
      wait_carriers_idle();
      rx_reset(n, min_rx_reset(n));
      rx_reset(m, min_rx_reset(m));
      cfg_write(part_reg(n, R_ACQUIRE_COUNT), 1);
      manual_target(4000);
      auto_target(4'(1 << n));
      step = next_step(n, 400);
      arrive = tick_phase[n] + step * TICK + 200;
      waiting = make_fragment(m, 1, 1, 1, 0, 7);
      waiting.ts = farend_ts(arrive - 130);
      waiting.ts_fixed = 1;
      waiting.label = "W";
      void'(far_send(m, waiting, cycle));
      sampled = sample_fragment(n, step, 0);
      wait_cycle(arrive);
      wait_state(32'(1 << n), 32'(1 << n), 1500, $sformatf("carrier %0d valid on one sample", n));
      cfg_read(A_TARGET, target);
      cfg_read(part_reg(n, R_DLY_MAX), dly_max);
      cfg_read(part_reg(n, R_WINDOW_MIN), window_min);
      cfg_read(part_reg(n, R_RATE), rate);
      cfg_read(part_reg(n, R_WORD_PERIOD), period);
      if (int'(dly_max - window_min) != allowance_of(period) || rate != 0)
        fail($sformatf("carrier %0d on one sample: DLY_MAX %08h, WINDOW_MIN %08h, RATE %0d, allowance %0d", n, dly_max,
                       window_min, int'(rate), allowance_of(period)));
      if (int'(target - dly_max) != 16)
        fail($sformatf("TARGET %08h with carrier %0d alone valid at DLY_MAX %08h", target, n, dly_max));
      drain($sformatf("single sample on carrier %0d", n));
      judged = '{sampled, waiting};
      foreach (judged[i]) begin
        if (!first_word_time.exists(judged[i].id)) begin
          fail($sformatf("no payload word of %s", judged[i].describe()));
          continue;
        end
        margin = int'(32'(first_word_time[judged[i].id]) - (judged[i].ts + target));
        if (margin < 0)
          fail($sformatf("%s left egress %0d cycles before it was due under TARGET %08h", judged[i].describe(), -margin,
                         target));
      end
      cfg_write(part_reg(n, R_ACQUIRE_COUNT), 3);
    end
    manual_target(1200);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
  endtask

  int base_target[4] = '{0, 0, 0, 0};

  function automatic longint ref_at(longint at);
    return longint'(ref_time) + at - cycle;
  endfunction

  // a one-word fragment on carrier n that reaches the port at cycle at
  function automatic fragment fragment_at(int n, longint at, bit [31:0] ts);
    fragment f;
    f = make_fragment(n, 1, 1, 1, 0, 7);
    f.ts = ts;
    f.ts_fixed = 1;
    f.start_cycle = at;
    job_q[n].push_back(f);
    return f;
  endfunction

  task automatic judge_not_early(fragment f, bit [31:0] target);
    int margin;
    if (!first_word_time.exists(f.id)) begin
      fail($sformatf("no payload word of %s", f.describe()));
      return;
    end
    margin = int'(32'(first_word_time[f.id]) - (f.ts + target));
    if (margin < 0)
      fail($sformatf("%s left egress %0d cycles before it was due under TARGET %08h", f.describe(), -margin, target));
  endtask

  // A sample 1,000 below a window of equal samples leaves its maximum, and
  // so the automatic target, as they were. Carrier N alone sets the target,
  // and while its scan runs, fragments on the next carrier fall due every
  // four cycles. Each must reach egress within the 18 cycles of the
  // latency limit.
  task automatic window_maximum_during_scan();
    fragment comb[$];
    fragment f;
    bit [31:0] target;
    int step;
    int m;
    int latency;
    longint arrive;
    phase = "window maximum during a scan";
    set_all(R_SAMPLE_LIMIT, 4000);
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);
    step = next_step(3, 100);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < HISTORY_DEPTH + 2; k++)
        void'(sample_fragment(n, step + k, 0));
    wait_cycle(step_end(step + HISTORY_DEPTH + 1));
    wait_state(32'h0F, 32'h0F, 10, "a full window at the base");
    for (int n = 0; n < 4; n++) begin
      m = (n + 1) % 4;
      auto_target(4'(1 << n));
      cycles(40);
      cfg_read(A_TARGET, target);
      base_target[n] = int'(target);
      step = next_step(n, 500);
      arrive = tick_phase[n] + step * TICK + 200;
      comb.delete();
      for (int k = 0; k < 25; k++) begin
        f = fragment_at(m, arrive - 400, 32'(ref_at(arrive) - 20 + 4 * k) - target);
        f.label = "comb";
        comb.push_back(f);
      end
      void'(sample_fragment(n, step, -1000));
      wait_cycle(arrive + 200);
      drain($sformatf("target held through a scan of carrier %0d", n));
      foreach (comb[k]) begin
        if (!first_word_time.exists(comb[k].id)) begin
          fail($sformatf("no payload word of %s", comb[k].describe()));
          continue;
        end
        latency = int'(32'(first_word_time[comb[k].id]) - (comb[k].ts + target));
        if (latency > 18)
          fail($sformatf("%s left egress %0d cycles after it was due under TARGET %08h, during a scan of carrier %0d",
                         comb[k].describe(), latency, target, n));
      end
    end
    set_all(R_SAMPLE_LIMIT, 64);
    manual_target(1200);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
  endtask

  // ACQUIRE_COUNT of 14 at a SAMPLE_INTERVAL of 16. The 13th sample comes
  // right behind the 12th and waits for its scan, and the 14th reaches the
  // port 500 cycles late, so its sample lies 500 above the others while
  // the timestamps stay in order. dly_valid must rise only with the window
  // that holds the 14th. Fragment W on the next carrier is stamped so that
  // it is due 200 cycles before the 14th sample under the window without
  // it, and 300 cycles after it under the final target. The tick phase is
  // known only to a few cycles, so the train runs at four offsets.
  task automatic waiting_sample_acquisition();
    fragment train[$];
    fragment waiting;
    bit [31:0] target;
    int m;
    longint first;
    longint arrive;
    phase = "acquisition behind a running scan";
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);
    for (int n = 0; n < 4; n++) begin
      m = (n + 1) % 4;
      for (int shift = 0; shift < 16; shift += 4) begin
        wait_carriers_idle();
        rx_reset(n, min_rx_reset(n));
        rx_reset(m, min_rx_reset(m));
        cfg_write(part_reg(n, R_ACQUIRE_COUNT), 14);
        cfg_write(part_reg(n, R_SAMPLE_LIMIT), 1000);
        manual_target(4000);
        auto_target(4'(1 << n));
        cfg_write(part_reg(n, R_SAMPLE_INTERVAL), 16);
        first = cycle + 30 + shift;
        train.delete();
        for (int k = 0; k < 17; k++) begin
          arrive = first + 16 * k;
          if (k == 12)
            arrive = first + 16 * 11 + 9;
          if (k < 13)
            train.push_back(fragment_at(n, arrive, farend_ts(arrive - delay[n])));
          else
            train.push_back(fragment_at(n, arrive + 500, farend_ts(arrive - delay[n])));
        end
        arrive = first + 16 * 13 + 500;
        waiting = fragment_at(m, cycle + 10, 32'(ref_at(arrive) - 200 - base_target[n]));
        waiting.label = "W";
        wait_cycle(arrive + 300);
        wait_state(32'(1 << n), 32'(1 << n), 10, $sformatf("carrier %0d valid on 14 samples", n));
        cfg_read(A_TARGET, target);
        drain($sformatf("acquisition behind a running scan on carrier %0d", n));
        judge_not_early(waiting, target);
        cfg_write(part_reg(n, R_SAMPLE_INTERVAL), TICK);
        tick_phase[n] = int'(cycle);
      end
      cfg_write(part_reg(n, R_ACQUIRE_COUNT), 3);
      cfg_write(part_reg(n, R_SAMPLE_LIMIT), 64);
    end
    manual_target(1200);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
  endtask

  // Every carrier's clock stops for at least pause cycles after the fourth
  // payload word of a nine-word fragment, so the word period takes its own
  // pause. A period beyond 16 bits reads as the largest value.
  task automatic paused_word_period(int pause, string when);
    fragment f[4];
    bit [31:0] period;
    longint stopped[4];
    int low;
    int high;
    phase = when;
    // due only once every fragment is whole, so that they leave in stamp order
    manual_target(pause + 800);
    for (int n = 0; n < 4; n++) begin
      model.part_unknown(n, P_LATE);
      f[n] = make_fragment(n, 8);
      void'(far_send(n, f[n], cycle + 10 * n));
    end
    for (int n = 0; n < 4; n++) begin
      while (current[n] != f[n] || beat_pos[n] < 20)
        @(posedge core_clk);
      rx_stop[n] = 1;
      stopped[n] = cycle;
    end
    cycles(pause);
    rx_stop = '{0, 0, 0, 0};
    drain(when, 3000);
    for (int n = 0; n < 4; n++) begin
      low = pause + int'(stopped[3] - stopped[n]) + 32;
      high = low + 12;
      if (low > 65535) begin
        low = 65535;
        high = 65535;
      end
      cfg_read(part_reg(n, R_WORD_PERIOD), period);
      if (period < low || period > high)
        fail($sformatf("%s: carrier %0d WORD_PERIOD reads %0d, expected %0d to %0d", when, n, period, low, high));
      else
        note($sformatf("%s: carrier %0d WORD_PERIOD %0d", when, n, period));
      adopt_counter(n, P_LATE);
    end
    manual_target(1200);
  endtask

  // A new SAMPLE_INTERVAL written 500 cycles into an interval of 1,000
  // restarts the tick counter, so the next ticks come one and two new
  // intervals after the write. Around each, one-word fragments with one
  // stamp reach the port every RESTART_GAP cycles, and only the first after
  // the tick gives a sample. The stamps are lowered so that each group's
  // sample is the window's highest, and the sample gives the cycle in which
  // its header left the header check.
  localparam int RESTART_INTERVAL = 400;
  localparam int RESTART_GAP = 12;
  localparam int RESTART_HEADERS = 10;

  task automatic interval_restart();
    longint written[4];
    longint first_arrival[4][2];
    bit [31:0] stamp[4][2];
    bit [31:0] dly_max;
    bit [31:0] period;
    longint check_cycle;
    int low[4];
    int high[4];
    string seen[4];
    int earliest;
    int latest;
    phase = "a new SAMPLE_INTERVAL restarts the tick counter";
    for (int n = 0; n < 4; n++) begin
      rx_period[n] = 10.0;
      model.part_unknown(n, P_LATE);
    end
    manual_target(1200);
    set_all(R_SAMPLE_LIMIT, 100000);
    set_all(R_ACQUIRE_COUNT, 1);
    for (int n = 0; n < 4; n++)
      rx_reset(n, min_rx_reset(n));

    // A fragment 300 cycles into the old interval takes any tick still
    // waiting for a header.
    for (int n = 0; n < 4; n++) begin
      cfg_write(part_reg(n, R_SAMPLE_INTERVAL), 1000);
      written[n] = access_cycle;
      void'(fragment_at(n, written[n] + 300, farend_ts(written[n] + 300 - delay[n])));
    end
    for (int n = 0; n < 4; n++) begin
      wait_cycle(written[n] + 500);
      cfg_write(part_reg(n, R_SAMPLE_INTERVAL), RESTART_INTERVAL);
      if (!access_exact)
        fail("bench: the access cycle of a SAMPLE_INTERVAL write is not known");
      written[n] = access_cycle;
    end

    // The second group starts half a gap later in its interval, so the two
    // bound the tick from different sides.
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 2; k++) begin
        first_arrival[n][k] = written[n] + (k + 1) * RESTART_INTERVAL - 60 + k * RESTART_GAP / 2;
        stamp[n][k] = farend_ts(first_arrival[n][k] - delay[n]) - 32'(200 * (k + 1));
        for (int j = 0; j < RESTART_HEADERS; j++)
          void'(fragment_at(n, first_arrival[n][k] + j * RESTART_GAP, stamp[n][k]));
      end

    // Header j - 1 left the check RESTART_GAP cycles before header j, which
    // took the sample, so the tick lies between the two, within a cycle.
    low = '{-1000, -1000, -1000, -1000};
    high = '{1000, 1000, 1000, 1000};
    for (int k = 0; k < 2; k++) begin
      wait_cycle(written[3] + (k + 1) * RESTART_INTERVAL + 100);
      for (int n = 0; n < 4; n++) begin
        cfg_read(part_reg(n, R_WORD_PERIOD), period);
        cfg_read(part_reg(n, R_DLY_MAX), dly_max);
        check_cycle = cycle + PARTITION_TIME_LAG
                      + int'(dly_max - 32'(allowance_of(period)) + stamp[n][k] - 32'(ref_time));
        earliest = int'(check_cycle - written[n]) - (k + 1) * RESTART_INTERVAL - RESTART_GAP;
        latest = int'(check_cycle - written[n]) - (k + 1) * RESTART_INTERVAL + 1;
        seen[n] = {seen[n], $sformatf(" tick %0d at %0d to %0d", k + 1, earliest, latest)};
        if (earliest > low[n])
          low[n] = earliest;
        if (latest < high[n])
          high[n] = latest;
      end
    end

    // The partition takes the write within the two cycles before its
    // acknowledge, and applies it from the next cycle.
    for (int n = 0; n < 4; n++)
      if (low[n] > high[n] || high[n] < 0 || low[n] > 5)
        fail($sformatf("carrier %0d after a new SAMPLE_INTERVAL, in cycles after one and two intervals from its access cycle:%s; the register bus allows 0 to 5",
                       n, seen[n]));
      else
        note($sformatf("carrier %0d after a new SAMPLE_INTERVAL:%s", n, seen[n]));
    set_all(R_SAMPLE_LIMIT, 64);
    set_all(R_ACQUIRE_COUNT, 3);
    drain("after the restarted tick counter", 4000);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);
  endtask

  task automatic tracker_cases();
    bit [31:0] period[4];
    fragment f;
    watchdog_us = 2000;
    interval_restart();
    window_ramp();
    single_sample_acquisition();
    window_maximum_during_scan();
    waiting_sample_acquisition();
    check_counters("after the window cases");

    // past bit 10 of the period timer, and past its 16 bits, where it stops
    // at the largest value
    paused_word_period(1100, "word period with a pause of 1100 cycles");
    paused_word_period(66000, "word period with a pause of 66000 cycles");
    paused_word_period(0, "word period with no pause");

    // A fragment with a bad CRC gives no word period, even when the fragment
    // before it was too short to give one.
    phase = "word period over a fragment with a bad CRC";
    for (int n = 0; n < 4; n++) begin
      model.part_unknown(n, P_LATE);
      cfg_read(part_reg(n, R_WORD_PERIOD), period[n]);
      void'(far_send(n, make_fragment(n, 2), cycle + 10 * n));
      f = make_fragment(n, 8, 1, 1, 0, -1, FATE_CRC);
      f.crc_flip = 40;
      void'(far_send(n, f, cycle + 300 + 10 * n));
    end
    drain(phase, 3000);
    for (int n = 0; n < 4; n++) begin
      expect_reg(part_reg(n, R_WORD_PERIOD), period[n], $sformatf("carrier %0d WORD_PERIOD after a bad CRC", n));
      adopt_counter(n, P_LATE);
    end
    check_counters("after the word period cases");
  endtask

  // ==================================================================
  // target: wrapped samples, a stopped carrier, a quiet period

  task automatic test_target_live();
    bit [31:0] target;
    bit [31:0] first_target;
    bit [31:0] dly_max;
    bit [31:0] window_min;
    bit [31:0] rate;
    bit [31:0] held;
    bit [31:0] before_quiet;
    longint first_read;
    int span;
    int drift;
    longint crossing;
    longint tau;
    fragment f;
    fragment quiet[3];
    watchdog_us = 500;
    phase = "live setup";
    delay = '{100, 110, 120, 130};
    set_all(R_SAMPLE_INTERVAL, 256);
    set_all(R_SAMPLE_TIMEOUT, 4);

    // far end 1/64 fast; delay samples cross zero about 4000 cycles in
    far_rate = 1.0 / 64.0;
    crossing = cycle + 4000;
    far_base = 0;
    far_base = longint'(32'(ref_time + (crossing - cycle)) - farend_ts(crossing - 100));
    for (int n = 0; n < 4; n++) begin
      gen_len_low[n] = 1;
      gen_len_high[n] = 6;
      gen_gap_low[n] = 25;
      gen_gap_high[n] = 60;
    end
    start_traffic(4'hF);
    wait_state(32'h1F, 32'h1F, 4000, "acquisition");
    // fragments held until every carrier acquired are late when the target falls
    cycles(600);
    for (int n = 0; n < 4; n++)
      model.part_unknown(n, P_LATE);
    for (int n = 0; n < 4; n++)
      adopt_counter(n, P_LATE);

    // R9: the window holds samples on both sides of zero
    phase = "samples across zero";
    wait_cycle(crossing + 2100);
    cfg_read(part_reg(0, R_DLY_MAX), dly_max);
    cfg_read(part_reg(0, R_WINDOW_MIN), window_min);
    cfg_read(part_reg(0, R_RATE), rate);
    span = int'(dly_max - window_min) - TRANSFER_ALLOWANCE;
    // samples fall by 4 a tick, so the window spans 4 * (HISTORY_DEPTH - 1)
    if (span < 4 * (HISTORY_DEPTH - 1) - 10 || span > 4 * (HISTORY_DEPTH - 1) + 10)
      fail($sformatf("DLY_MAX %08h and WINDOW_MIN %08h span %0d, about %0d expected with the samples across zero",
                     dly_max, window_min, span, 4 * (HISTORY_DEPTH - 1)));
    if (int'(rate) > -4 * (HISTORY_DEPTH - 1) + 10 || int'(rate) < -4 * (HISTORY_DEPTH - 1) - 10)
      fail($sformatf("RATE reads %0d, about -%0d expected", int'(rate), 4 * (HISTORY_DEPTH - 1)));
    if (int'(window_min) > 0 || int'(dly_max) - TRANSFER_ALLOWANCE < 0)
      fail($sformatf("the window (%08h to %08h) does not straddle zero", window_min, dly_max - TRANSFER_ALLOWANCE));
    // the other carriers drift alike
    for (int n = 1; n < 4; n++) begin
      cfg_read(part_reg(n, R_DLY_MAX), dly_max);
      cfg_read(part_reg(n, R_WINDOW_MIN), window_min);
      cfg_read(part_reg(n, R_RATE), rate);
      span = int'(dly_max - window_min) - TRANSFER_ALLOWANCE;
      if (span < 4 * (HISTORY_DEPTH - 1) - 10 || span > 4 * (HISTORY_DEPTH - 1) + 10)
        fail($sformatf("carrier %0d DLY_MAX %08h and WINDOW_MIN %08h span %0d, about %0d expected", n, dly_max,
                       window_min, span, 4 * (HISTORY_DEPTH - 1)));
      if (int'(rate) > -4 * (HISTORY_DEPTH - 1) + 10 || int'(rate) < -4 * (HISTORY_DEPTH - 1) - 10)
        fail($sformatf("carrier %0d RATE reads %0d, about -%0d expected", n, int'(rate), 4 * (HISTORY_DEPTH - 1)));
    end
    check_target_rule("samples across zero", 16, 4096, target, 8);
    for (int n = 0; n < 4; n++) begin
      read_counter(n, P_LATE, rate);
      if (!model.part_ok(n, P_LATE, rate))
        fail($sformatf("carrier %0d LATE reads %0d with samples across zero, %0d before", n, rate,
                       model.part_low[n][P_LATE]));
      model.part_unknown(n, P_LATE);
    end

    // R4: carrier 2's clock stops in the middle of a 33-word fragment
    phase = "stopped carrier";
    cfg_write(A_HOLD_SPAN, 512);
    stop_traffic(4'h4);
    wait_generator(2);
    while (current[2] != null || job_q[2].size() > 0)
      @(posedge core_clk);
    f = make_fragment(2, 32);
    void'(far_send(2, f, cycle));
    while (current[2] != f || beat_pos[2] < 60)
      @(posedge core_clk);
    rx_stop[2] = 1;
    model.change_fate(f, FATE_RESET);
    wait_state(32'h04, 32'h00, 3000, "carrier 2 times out");
    check_target_rule("carrier 2 stopped", 16, 512, first_target, 8);
    first_read = target_read_cycle;
    cycles(2048);
    check_target_rule("carrier 2 stopped, later", 16, 512, target, 8);
    span = int'(target - first_target);
    drift = int'((target_read_cycle - first_read) / 64);
    if (span > -drift + 8 || span < -drift - 8)
      fail($sformatf("the target moved by %0d over %0d cycles of drift, about %0d expected", span,
                     target_read_cycle - first_read, -drift));

    // carrier 2 is reset with its clock running and joins again
    rx_reset(2, min_rx_reset(2));
    start_traffic(4'h4);
    wait_state(32'h04, 32'h04, 4000, "carrier 2 acquires again");
    cycles(100);
    check_target_rule("carrier 2 back", 16, 512, target, 8);

    // quiet period: carriers stop two ticks apart, then F1, F2 and F3
    phase = "quiet period";
    cfg_write(A_HOLD_SPAN, 4096);
    for (int n = 0; n < 4; n++) begin
      stop_traffic(4'(1 << n));
      if (n == 2)
        cfg_read(part_reg(3, R_DLY_MAX), before_quiet);
      cycles(512);
    end
    wait_generators();
    wait_state(32'h1F, 32'h10, 4000, "all carriers quiet past the timeout");
    cfg_read(A_TARGET, held);
    span = int'(held - before_quiet) - 4096;
    if (span < -80 || span > 16)
      fail($sformatf("held target %08h is not the hold span above carrier 3's last DLY_MAX %08h", held, before_quiet));
    drain("before the quiet case");
    tau = cycle;
    quiet[0] = make_fragment(0, 1, 1, 1, 0, 7);
    quiet[0].label = "F1";
    void'(far_send(0, quiet[0], tau));
    quiet[1] = make_fragment(3, 1, 1, 1, 0, 7);
    quiet[1].label = "F2";
    quiet[1].ts = quiet[0].ts + 1;
    quiet[1].ts_fixed = 1;
    delay[3] = delay[0] + 3525;
    void'(far_send(3, quiet[1], tau + 1));
    quiet[2] = make_fragment(0, 1, 1, 1, 0, 7);
    quiet[2].label = "F3";
    quiet[2].ts = quiet[0].ts + 10;
    quiet[2].ts_fixed = 1;
    void'(far_send(0, quiet[2], tau + 10));
    drain("quiet period", 9000);
    for (int i = 0; i < 3; i++)
      if (!first_word_time.exists(quiet[i].id))
        fail($sformatf("%s never left egress", quiet[i].describe()));

    // all carriers again, then a flush
    phase = "after the quiet period";
    start_traffic(4'hF);
    cycles(800);

    // shortest sample interval, with a header at least every second tick, so
    // no carrier times out and samples meet ticks in every phase
    phase = "shortest sample interval";
    for (int n = 0; n < 4; n++) begin
      gen_len_low[n] = 1;
      gen_len_high[n] = 1;
      gen_gap_low[n] = 6;
      gen_gap_high[n] = 24;
      gen_lead[n] = delay[n] - 4;
    end
    set_all(R_SAMPLE_INTERVAL, 16);
    wait_state(32'h1F, 32'h1F, 3000, "every carrier valid at the shortest interval");
    for (int i = 0; i < 24; i++) begin
      cycles(250);
      cfg_read(A_CARRIER_STATE, held);
      if (held[3:0] != 4'hF)
        fail($sformatf("CARRIER_STATE reads %02h with a header at least every second tick", held));
    end
    check_target_rule("shortest sample interval", 16, 4096, target, 8);
    stop_traffic(4'hF);
    wait_generators();
    gen_lead = '{0, 0, 0, 0};
    wait_carriers_idle();
    cycles(400);
    manual_target(0);
    drain("after the quiet period", 9000);
    check_counters("after the live target cases");
    hold_floor_cases();
  endtask

  // ==================================================================
  // gaps inside packets

  task automatic gap_packet(int carriers[$], int drops[$], string label);
    fragment f;
    int n;
    for (int i = 0; i < carriers.size(); i++) begin
      n = carriers[i];
      case (drops[i])
        1: begin
          f = make_fragment(n, rnd_range(1, 5), i == 0, i == carriers.size() - 1, i, -1, FATE_CRC);
          f.crc_flip = rnd_range(8, 63);
        end
        2: begin
          f = make_fragment(n, rnd_range(3, 6), i == 0, i == carriers.size() - 1, i, -1, FATE_CUT);
          f.cut_beats = rnd_range(1, 4 * f.length - 1);
        end
        3: begin
          f = make_fragment(n, rnd_range(1, 5), i == 0, i == carriers.size() - 1, i, -1, FATE_OUTLIER);
          f.ts_offset = 32'h4000_0000;
        end
        default: f = make_fragment(n, rnd_range(1, 5), i == 0, i == carriers.size() - 1, i);
      endcase
      f.label = $sformatf("%s%0d", label, i + 1);
      void'(far_next(n, f, rnd_range(2, 8)));
      // a cut-short fragment is ended by the next header on its carrier
      if (drops[i] == 2) begin
        f = make_fragment(n, 1, 1, 1, 0, 7);
        f.label = $sformatf("%s cut", label);
        void'(far_next(n, f, 1));
      end
    end
  endtask

  task automatic test_gap();
    int carriers[$];
    int drops[$];
    int pieces;
    watchdog_us = 300;
    phase = "gap setup";
    delay = '{50, 80, 110, 140};
    set_all(R_SAMPLE_INTERVAL, 256);
    manual_target(450);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    far_cursor = cycle;

    // tracker window for the outlier drops
    for (int n = 0; n < 4; n++) begin
      gen_len_low[n] = 1;
      gen_len_high[n] = 3;
      gen_gap_low[n] = 30;
      gen_gap_high[n] = 60;
    end
    start_traffic(4'hF);
    wait_state(32'h0F, 32'h0F, 3000, "acquisition");
    drain("acquisition");
    far_cursor = cycle;

    // A2 lost: A1's payload, the abort word, then B1
    phase = "A1 A2 B1";
    gap_packet('{0, 1}, '{0, 1}, "A");
    gap_packet('{2}, '{0}, "B");
    // middle fragment lost: C1, abort, C3 discarded, D1
    phase = "dropped middle";
    gap_packet('{1, 2, 3}, '{0, 1, 0}, "C");
    gap_packet('{0}, '{0}, "D");
    // cut short inside a packet, three fragments discarded
    gap_packet('{3, 0, 1, 2, 3}, '{0, 2, 0, 0, 0}, "E");
    gap_packet('{1}, '{0}, "F");
    // first fragment lost: the rest is discarded without an abort
    gap_packet('{2, 3, 0}, '{1, 0, 0}, "G");
    gap_packet('{1, 2}, '{0, 0}, "H");
    // last fragment lost, then a two-fragment packet
    gap_packet('{0, 1}, '{0, 3}, "I");
    gap_packet('{2, 3}, '{0, 0}, "J");
    drain("directed gaps");
    check_counters("after the directed gaps");

    // random packets with random losses
    phase = "random gaps";
    for (int p = 0; p < 60; p++) begin
      carriers.delete();
      drops.delete();
      pieces = rnd_range(1, 5);
      for (int i = 0; i < pieces; i++) begin
        carriers.push_back(rnd_range(0, 3));
        drops.push_back(rnd_range(1, 100) <= 12 ? rnd_range(1, 3) : 0);
      end
      gap_packet(carriers, drops, $sformatf("P%0d.", p));
      while (far_cursor > cycle + 80)
        @(posedge core_clk);
    end
    drain("random gaps");
    check_counters("after the random gaps");
  endtask

  // ==================================================================
  // registers

  task automatic align_cfg_edge();
    // a cfg_clk edge 2 ns to 3 ns after a core_clk edge, so that crossings repeat exactly
    int tries = 0;
    @(posedge cfg_clk);
    while (!($realtime - last_core_edge >= 2.0 && $realtime - last_core_edge < 3.0) && tries < 200) begin
      @(posedge cfg_clk);
      tries++;
    end
  endtask

`ifdef BRX_LAYOUT_REV2
  // A packet of three fragments on carriers 0 to 2. With hold_after >= 0,
  // egr_ready is low for three cycles once hold_after of its payload words
  // have left.
  task automatic held_packet(int hold_after, string label);
    fragment f;
    longint start = egress_payload;
    far_cursor = cycle;
    for (int i = 0; i < 3; i++) begin
      f = make_fragment(i, 4, i == 0, i == 2, i);
      f.label = $sformatf("%s%0d", label, i + 1);
      void'(far_next(i, f, 4));
    end
    if (hold_after >= 0) begin
      wait (egress_payload == start + hold_after);
      ready_mode = READY_LOW;
      cycles(3);
      ready_mode = READY_ALWAYS;
    end
    drain({"packet ", label}, 3000);
  endtask

  // Words wait at egress under egr_ready low, so egress is held off in
  // every cycle until egr_ready rises.
  task automatic hold_egress(int length);
    ready_mode = READY_LOW;
    for (int n = 0; n < 4; n++)
      void'(far_send(n, make_fragment(n, length, 1, 1, 0, 7), cycle));
    while (!egr_valid)
      @(posedge core_clk);
  endtask

  task automatic egress_held_cases();
    bit [31:0] value;
    bit expected;
    bit [31:0] results[$];
    bit [11:0] neighbours[8] = '{12'h000, 12'h011, 12'h012, 12'h014, 12'h018, 12'h030, 12'h050, 12'h090};
    manual_target(300);
    ready_mode = READY_ALWAYS;

    // cleared by a write of any value, and not set without a word waiting
    phase = "EGRESS_HELD cleared";
    cfg_write(A_EGRESS_HELD, 32'hFFFF_FFFF);
    check_held("after a write of all ones", 0);
    ready_mode = READY_LOW;
    cycles(40);
    ready_mode = READY_ALWAYS;
    check_held("after egr_ready low with no word offered", 0);
    held_packet(-1, "R");
    check_held("after a packet sent with egr_ready high", 0);

    // a hold-off in the middle of the second fragment
    phase = "EGRESS_HELD set in mid-packet";
    held_packet(6, "M");
    check_held("after a hold-off in mid-packet", 1);

    // Writes to other addresses, reads of the neighbouring ones and resets
    // of other domains leave the flag alone.
    phase = "EGRESS_HELD and other accesses";
    foreach (neighbours[i]) begin
      expect_reg(neighbours[i], (neighbours[i] == A_STATUS) ? 32'h20 : 32'h0, "address beside EGRESS_HELD");
      cfg_write(neighbours[i], 32'hFFFF_FFFF);
    end
    cfg_write(A_GUARD, 16);
    cfg_write(part_reg(0, R_COUNTERS), 32'h0);
    model.part_set(0, P_FRAGMENTS, 0);
    check_held("after writes to other addresses", 1);
    rx_reset(0, min_rx_reset(0));
    cfg_reset(min_cfg_reset());
    check_held("after a carrier reset and a register port reset", 1);
    cfg_write(A_EGRESS_HELD, 32'h0);
    check_held("after a write of zero", 0);

    // a hold-off while carrier 2 is in reset sets the flag as usual
    assert_rx_reset(2);
    hold_egress(4);
    cycles(8);
    ready_mode = READY_ALWAYS;
    cycles(40);
    release_rx_reset(2);
    drain("after a hold-off during a carrier reset", 3000);
    check_held("after a hold-off during a carrier reset", 1);

    // A clearing write whose access cycle lies 2 cycles after to 1 cycle
    // before the last hold-off: the flag stays set when the two meet.
    phase = "EGRESS_HELD written in the cycle of a hold-off";
    for (int offset = -2; offset <= 1; offset++) begin
      hold_egress(4);
      cycles(8);
      start_bg(1'b1, A_EGRESS_HELD, 32'h0);
      @(request_taken);
      pulse_cycle = access_cycle + offset + 1;
      ready_mode = READY_FROM;
      wait (bg_done);
      cfg_read(A_EGRESS_HELD, value);
      judge_held(value, $sformatf("write with the last hold-off %0d cycles from its access cycle", offset));
      results.push_back(value);
      ready_mode = READY_ALWAYS;
      drain("after a write against a hold-off", 3000);
    end
    if (results.size() != 4 || results[0] != 0 || results[1] != 0 || results[2] != 1 || results[3] != 1)
      fail($sformatf("EGRESS_HELD after a write, last hold-off 2 cycles before to 1 after: %p", results));

    // A read whose access cycle lies 2 cycles after to 1 cycle before the
    // first hold-off since the flag was cleared. Egress streams a backlog
    // of long fragments with egr_ready high until the hold-off.
    phase = "EGRESS_HELD read as a hold-off begins";
    results.delete();
    for (int offset = -2; offset <= 1; offset++) begin
      hold_egress(16);
      cycles(300);
      ready_mode = READY_ALWAYS;
      cfg_write(A_EGRESS_HELD, 32'h0);
      start_bg(1'b0, A_EGRESS_HELD, 32'h0);
      @(request_taken);
      pulse_cycle = access_cycle + offset;
      ready_mode = READY_BEFORE;
      wait (bg_done);
      judge_held(bg_value, $sformatf("read with the first hold-off %0d cycles from its access cycle", offset));
      if (model.held_first != access_cycle + offset)
        fail($sformatf("no word was offered at egress in cycle %0d of the read", offset));
      results.push_back(bg_value);
      ready_mode = READY_ALWAYS;
      drain("after a read against a hold-off", 3000);
    end
    if (results.size() != 4 || results[0] != 1 || results[1] != 1 || results[2] != 0 || results[3] != 0)
      fail($sformatf("EGRESS_HELD read with the first hold-off 2 cycles before to 1 after its access: %p", results));

    // A read that the cfg_clk side has acknowledged before a core reset
    // returns the flag as it stood at the start of its access cycle, set
    // there in one round and clear there but set before the reset in the
    // other.
    phase = "EGRESS_HELD read across a core reset";
    for (int offset = -2; offset <= 1; offset += 3) begin
      hold_egress(16);
      cycles(300);
      ready_mode = READY_ALWAYS;
      cfg_write(A_EGRESS_HELD, 32'h0);
      start_bg(1'b0, A_EGRESS_HELD, 32'h0);
      @(request_taken);
      pulse_cycle = access_cycle + offset;
      ready_mode = READY_BEFORE;
      wait (cfg_ack);
      expected = model.held_at(access_cycle);
      if (!model.held_at(cycle))
        fail("bench: egress was not held off before the core reset");
      core_reset(min_core_reset());
      ready_mode = READY_ALWAYS;
      wait (bg_done);
      if (bg_status != CFG_OK || bg_value != 32'(expected) || expected != (offset < 0))
        fail($sformatf("read acknowledged before a core reset, first hold-off %0d cycles from its access cycle: status %0d, EGRESS_HELD %08h, the egress port gives %0d",
                       offset, bg_status, bg_value, expected));
      check_held("after a core reset that followed a read", 0);
      manual_target(300);
    end
    cfg_write(A_EGRESS_HELD, 32'h0);
  endtask

`endif
  // one more than the 13 bits that every shorter run stays within
  localparam int LONG_ACQUIRE = 8193;
  bit long_feed = 0;

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] second;
    bit [31:0] results[$];
    int transitions;
    longint anchor;
    fragment f;
`ifdef BRX_LAYOUT_REV2
    bit [11:0] unused_addresses[12] = '{12'h011, 12'h0FF, 12'h10B, 12'h10F, 12'h119, 12'h1FF, 12'h20C, 12'h3F0,
                                         12'h4FF, 12'h500, 12'h7A5, 12'hFFF};
`else
    // layout revision 1 has no register at 0x010
    bit [11:0] unused_addresses[12] = '{12'h010, 12'h0FF, 12'h10B, 12'h10F, 12'h119, 12'h1FF, 12'h20C, 12'h3F0,
                                         12'h4FF, 12'h500, 12'h7A5, 12'hFFF};
`endif
    bit [11:0] read_only[5] = '{A_ID, A_TARGET, A_CARRIER_STATE, A_FS_LEVEL, A_STATUS};
    bit [31:0] part_reset[11] = '{1024, 16, 64, 8192, 3, 0, 0, 0, 38, 0, 0};
    string part_reg_names[11] = '{"SAMPLE_INTERVAL", "SAMPLE_TIMEOUT", "SAMPLE_LIMIT", "RELEASE_LIMIT", "ACQUIRE_COUNT",
                                  "DLY_MAX", "WINDOW_MIN", "RATE", "WORD_PERIOD", "LINE_LEVEL", "STATE"};
    bit [31:0] part_pattern[5] = '{32'h0000_02A5, 32'h0000_0009, 32'h0000_0155, 32'h0000_1AB3, 32'h0000_0005};
    bit [31:0] full_width[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5AA5_C33C};
    watchdog_us = 1600;

    // reset values
    phase = "reset values";
    expect_reg(A_STATUS, 32'h20, "STATUS");
    expect_reg(A_ID, ID_VALUE, "ID");
    expect_reg(A_CONTROL, 32'hF1, "CONTROL");
    expect_reg(A_GUARD, 16, "GUARD");
    expect_reg(A_TARGET_MANUAL, 0, "TARGET_MANUAL");
    expect_reg(A_HOLD_SPAN, 4096, "HOLD_SPAN");
    expect_reg(A_TARGET, 0, "TARGET");
    expect_reg(A_CARRIER_STATE, 0, "CARRIER_STATE");
    expect_reg(A_FS_LEVEL, 0, "FS_LEVEL");
    for (int c = 0; c < T_COUNTERS; c++)
      expect_reg(A_FRAGMENTS + 12'(c), 0, {"top ", top_names[c]});
`ifdef BRX_LAYOUT_REV2
    check_held("reset value", 0);
`endif
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 11; r++)
        expect_reg(part_reg(n, r), part_reset[r], $sformatf("carrier %0d %s", n, part_reg_names[r]));
      for (int c = 0; c < P_COUNTERS; c++)
        expect_reg(part_reg(n, R_COUNTERS + c), 0, $sformatf("carrier %0d %s", n, part_names[c]));
    end

    // a fragment waits for a target that was never computed
    phase = "waiting for a target";
    delay = '{60, 70, 80, 90};
    f = make_fragment(0, 2);
    void'(far_send(0, f, cycle));
    cycles(120);
    expect_reg(part_reg(0, R_STATE), 32'h4, "carrier 0 STATE with no valid target");
    expect_reg(A_CARRIER_STATE, 0, "CARRIER_STATE with no valid target");
    manual_target(300);
    expect_reg(A_TARGET, target_manual, "TARGET in manual mode");
    drain("fragment behind an invalid target");
    expect_reg(part_reg(0, R_STATE), 32'h0, "carrier 0 STATE after release");
    expect_reg(A_CARRIER_STATE, 32'h10, "CARRIER_STATE in manual mode");
    model.part_unknown(0, P_LATE);
    adopt_counter(0, P_LATE);

    // TIME runs with the core clock
    phase = "time";
    cfg_read(A_TIME, value);
    if (int'(value) < ref_time - 60 || int'(value) > ref_time)
      fail($sformatf("TIME reads %0d with %0d cycles since reset", value, ref_time));
    cycles(500);
    cfg_read(A_TIME, second);
    if (int'(second - value) < 480 || int'(second - value) > 560)
      fail($sformatf("TIME advanced by %0d over about 500 cycles", second - value));

    // read and write
    phase = "read and write";
    cfg_write(A_CONTROL, 32'h50);
    expect_reg(A_CONTROL, 32'h50, "CONTROL");
    cfg_write(A_CONTROL, 32'hA1);
    expect_reg(A_CONTROL, 32'hA1, "CONTROL");
    cfg_write(A_GUARD, 32'h0A5);
    expect_reg(A_GUARD, 32'h0A5, "GUARD");
    cfg_write(A_TARGET_MANUAL, 32'hA5C3_1E2D);
    expect_reg(A_TARGET_MANUAL, 32'hA5C3_1E2D, "TARGET_MANUAL");
    cfg_write(A_TARGET_MANUAL, 32'h5A3C_E1D2);
    expect_reg(A_TARGET_MANUAL, 32'h5A3C_E1D2, "TARGET_MANUAL");
    cfg_write(A_HOLD_SPAN, 32'h0C3A);
    expect_reg(A_HOLD_SPAN, 32'h0C3A, "HOLD_SPAN");
    // settings hold every bit of the data word
    foreach (full_width[k]) begin
      cfg_write(A_GUARD, full_width[k]);
      expect_reg(A_GUARD, full_width[k], "GUARD, full width");
      cfg_write(A_HOLD_SPAN, full_width[k]);
      expect_reg(A_HOLD_SPAN, full_width[k], "HOLD_SPAN, full width");
      for (int n = 0; n < 4; n++)
        for (int r = 0; r < 5; r++) begin
          cfg_write(part_reg(n, r), full_width[k]);
          expect_reg(part_reg(n, r), full_width[k], $sformatf("carrier %0d %s, full width", n, part_reg_names[r]));
        end
    end
    cfg_write(A_GUARD, 32'h0A5);
    cfg_write(A_HOLD_SPAN, 32'h0C3A);
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 5; r++)
        cfg_write(part_reg(n, r), part_pattern[r] + 32'(n));
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 5; r++)
        expect_reg(part_reg(n, r), part_pattern[r] + 32'(n), $sformatf("carrier %0d %s", n, part_reg_names[r]));

    // read-only registers ignore writes
    phase = "read-only registers";
    foreach (read_only[i])
      cfg_write(read_only[i], 32'hFFFF_FFFF);
    // back in automatic mode with no carrier valid, the manual target is held and stays valid
    expect_reg(A_ID, ID_VALUE, "ID after a write");
    expect_reg(A_TARGET, target_manual, "TARGET held after a write");
    expect_reg(A_CARRIER_STATE, 32'h10, "CARRIER_STATE held after a write");
    expect_reg(A_FS_LEVEL, 0, "FS_LEVEL after a write");
    expect_reg(A_STATUS, 32'h20, "STATUS after a write");
    cfg_write(A_TIME, 32'h0);
    cfg_read(A_TIME, value);
    if (int'(value) < ref_time - 60 || int'(value) > ref_time)
      fail($sformatf("TIME reads %0d after a write, %0d cycles since reset", value, ref_time));
    for (int n = 0; n < 4; n++)
      for (int r = R_DLY_MAX; r <= R_STATE; r++) begin
        cfg_read(part_reg(n, r), value);
        cfg_write(part_reg(n, r), ~value);
        expect_reg(part_reg(n, r), value, $sformatf("carrier %0d %s after a write", n, part_reg_names[r]));
      end

    // unused addresses read as zero and ignore writes
    phase = "unused addresses";
    foreach (unused_addresses[i]) begin
      cfg_write(unused_addresses[i], 32'hC0DE_0000 | 32'(i));
      expect_reg(unused_addresses[i], 0, "unused address");
    end
    expect_reg(A_GUARD, 32'h0A5, "GUARD after writes to unused addresses");
    expect_reg(part_reg(0, R_SAMPLE_INTERVAL), part_pattern[0], "carrier 0 SAMPLE_INTERVAL after unused writes");

    // settings back to their reset values
    cfg_write(A_CONTROL, 32'hF1);
    cfg_write(A_GUARD, 16);
    cfg_write(A_TARGET_MANUAL, 0);
    cfg_write(A_HOLD_SPAN, 4096);
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < 5; r++)
        cfg_write(part_reg(n, r), part_reset[r]);

    // counters count events and clear on a write
    phase = "counters";
    manual_target(300);
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 2 + n; i++)
        void'(far_send(n, make_fragment(n, rnd_range(1, 4)), cycle));
      f = make_fragment(n, 2, 1, 1, 0, -1, FATE_CRC);
      f.crc_flip = 40 + n;
      void'(far_send(n, f, cycle));
      f = make_fragment(n, 4, 1, 1, 0, -1, FATE_CUT);
      f.cut_beats = 6;
      void'(far_send(n, f, cycle));
      f = make_fragment(n, 1, 1, 1, 0, 7);
      f.extra_beats = 3 + n;
      void'(far_send(n, f, cycle));
      // the extra run ends at the next strobe
      void'(far_send(n, make_fragment(n, 2), cycle));
    end
    // a three-fragment packet with its middle fragment lost gives an abort and a discard
    far_cursor = cycle + 300;
    f = make_fragment(1, 2, 1, 0, 0);
    void'(far_next(1, f));
    f = make_fragment(2, 2, 0, 0, 1, -1, FATE_CRC);
    f.crc_flip = 50;
    void'(far_next(2, f));
    f = make_fragment(3, 2, 0, 1, 2);
    void'(far_next(3, f));
    drain("counter events");
    check_counters("counters after events");

    // Past 8,192 events. Under a SAMPLE_INTERVAL of 16, one-word fragments
    // back to back give a sample at every tick, and a RELEASE_LIMIT of 100
    // reads every one of them through at the head. dly_valid must still be
    // low 40 ticks before the last of LONG_ACQUIRE agreeing samples and high
    // 40 ticks after it, and HEAD_DROPS counts each fragment far past 8,192.
    phase = "past 8,192 events";
    set_all(R_RELEASE_LIMIT, 100);
    set_all(R_ACQUIRE_COUNT, LONG_ACQUIRE);
    for (int n = 0; n < 4; n++)
      rx_reset(n, min_rx_reset(n));
    set_all(R_SAMPLE_INTERVAL, 16);
    anchor = cycle;
    long_feed = 1;
    fork
      while (long_feed) begin
        for (int n = 0; n < 4; n++)
          while (job_q[n].size() < 2)
            send_now(n, make_fragment(n, 1, 1, 1, 0, 7, FATE_HEAD));
        @(posedge core_clk);
      end
    join_none
    wait_cycle(anchor + 16 * (LONG_ACQUIRE - 40));
    wait_state(32'h0F, 32'h00, 10, "40 ticks before the last agreeing sample");
    wait_cycle(anchor + 16 * (LONG_ACQUIRE + 40));
    wait_state(32'h0F, 32'h0F, 10, "40 ticks after the last agreeing sample");
    long_feed = 0;
    drain("past 8,192 events", 3000);
    set_all(R_SAMPLE_INTERVAL, 1024);
    set_all(R_ACQUIRE_COUNT, 3);
    check_counters("past 8,192 events");

    // head drops and late fragments as well, so that the clearing writes
    // below have something to clear
    phase = "counters before clearing";
    set_all(R_RELEASE_LIMIT, 100);
    for (int n = 0; n < 4; n++)
      void'(far_send(n, make_fragment(n, 1, 1, 1, 0, 7, FATE_HEAD), cycle + 20 * n));
    drain("head drops");
    set_all(R_RELEASE_LIMIT, 8192);
    manual_target(0);
    for (int n = 0; n < 4; n++) begin
      void'(far_send(n, make_fragment(n, 1, 1, 1, 0, 7), cycle + 20 * n));
      model.part_add(n, P_LATE, 1, 1);
    end
    drain("late fragments before clearing");
    manual_target(300);
    check_counters("counters before clearing");
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < P_COUNTERS; c++)
        cfg_write(part_reg(n, R_COUNTERS + c), 32'hDEAD_BEEF);
    for (int c = 0; c < T_COUNTERS; c++)
      cfg_write(A_FRAGMENTS + 12'(c), 32'h1234_5678);
    model.clear_counters();
    model.top_set(T_MERGE_STALLS, 0);
    check_counters("counters after clearing writes");

    // under a target of zero every fragment is due at the release register
    phase = "late fragments";
    manual_target(0);
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 1 + n; i++)
        void'(far_send(n, make_fragment(n, 1, 1, 1, 0, 7), cycle + 40 * i));
      model.part_add(n, P_LATE, 1 + n, 1 + n);
    end
    drain("late fragments");
    check_counters("counters after late fragments");
    manual_target(300);

    // a clearing write to PACKETS against one packet completing on egress,
    // swept over the cycles around the write
    phase = "write racing an event";
    ready_mode = READY_LOW;
    for (int k = 0; k < 30; k++) begin
      for (int i = 0; i < 3; i++)
        void'(far_send(0, make_fragment(0, 1, 1, 1, 0, 7), cycle));
      cycles(420);
      for (int i = 0; i < 2; i++) begin
        pulse_cycle = cycle + 2;
        ready_mode = READY_PULSE;
        cycles(8);
      end
      ready_mode = READY_LOW;
      cycles(6);
      align_cfg_edge();
      anchor = cycle;
      pulse_cycle = anchor + 1 + k;
      ready_mode = READY_PULSE;
      cfg_write(A_PACKETS, 32'h0);
      wait_cycle(anchor + 34);
      ready_mode = READY_LOW;
      cfg_read(A_PACKETS, value);
      results.push_back(value);
      model.top_set(T_PACKETS, 0);
      cfg_write(A_PACKETS, 32'h0);
    end
    ready_mode = READY_ALWAYS;
    transitions = 0;
    foreach (results[k]) begin
      if (results[k] > 1)
        fail($sformatf("PACKETS reads %0d after a clearing write against one packet (offset %0d)", results[k], k));
      if (k > 0 && results[k] != results[k - 1])
        transitions++;
    end
    if (results[0] != 0 || results[results.size() - 1] != 1 || transitions != 1)
      fail($sformatf("PACKETS after the racing write, by offset: %p", results));
    note($sformatf("PACKETS after the racing write, by offset: %p", results));
    drain("after the racing writes");
    model.top_set(T_PACKETS, 0);
    adopt_top(T_PACKETS);
`ifdef BRX_LAYOUT_REV2
    egress_held_cases();
`endif

    // scan_mode holds every internal reset inactive, so a core reset pulse
    // under it leaves the settings and the time base as they were
    phase = "core reset under scan_mode";
    cfg_write(A_GUARD, 32'h5C);
    cfg_read(A_TIME, value);
    anchor = cycle;
    scan_mode = 1'b1;
    cycles(4);
    core_rst_n = 1'b0;
    #(min_core_reset());
    core_rst_n = 1'b1;
    cycles(4);
    scan_mode = 1'b0;
    cycles(4);
    expect_reg(A_GUARD, 32'h5C, "GUARD after a core reset under scan_mode");
    anchor = cycle - anchor;
    cfg_read(A_TIME, second);
    if (int'(second - value) < anchor)
      fail($sformatf("TIME went from %0d to %0d over %0d cycles with a core reset under scan_mode", value, second,
                     anchor));

    // Under scan_mode each carrier's capture and FIFO run on core_clk and
    // their resets are held off, so a fragment driven in core_clk beats from
    // the first edge after a carrier reset ends passes whole. The beats that
    // follow it have no strobe and count as a length error.
    phase = "carrier reset under scan_mode";
    manual_target(300);
    for (int n = 0; n < 4; n++) begin
      bit [16:0] scan_beats[$];
      wait_carriers_idle();
      @(posedge core_clk);
      #1;
      scan_mode = 1'b1;
      cycles(4);
      #1;
      rx_rst_n[n] = 1'b0;
      cycles(20);
      #1;
      rx_rst_n[n] = 1'b1;
      f = make_fragment(n, 2, 1, 1, 0, 7);
      f.ts = farend_ts(cycle - delay[n]);
      f.ts_fixed = 1;
      f.sent_cycle = cycle;
      f.label = "after a reset under scan_mode";
      model.register(f);
      model.part_unknown(n, P_LENGTH_ERRORS);
      scan_beats = f.beats();
      foreach (scan_beats[i]) begin
        #1;
        rx_data[n] = scan_beats[i][15:0];
        rx_frame[n] = scan_beats[i][16];
        @(posedge core_clk);
      end
      #2;
      rx_frame[n] = 1'b0;
      cycles(8);
      #1;
      scan_mode = 1'b0;
      drain("fragment after a carrier reset under scan_mode", 3000);
    end

    // STATUS answers at once during a core reset; other accesses wait
    phase = "status during core reset";
    assert_core_reset();
    #1;
    if (egr_valid)
      fail("egr_valid high 1 ns after core_rst_n fell");
    cycles(3);
    cfg_read(A_STATUS, value);
    if (value != 32'h21)
      fail($sformatf("STATUS reads %02h during core reset, expected 21", value));
    if (cfg_ack_wait > 3)
      fail($sformatf("STATUS took %0d cfg_clk cycles during core reset", cfg_ack_wait));
    fork
      begin
        #400;
        release_core_reset();
      end
    join_none
    cfg_read(A_GUARD, value);
    if ($realtime < core_reset_time + 400)
      fail("a GUARD read completed during core reset");
    if (value != 16)
      fail($sformatf("GUARD reads %0d in the first access after core reset", value));
    cycles(10);
    expect_reg(A_STATUS, 32'h20, "STATUS after core reset");

    // STATUS and STATE show a carrier reset
    phase = "status during carrier reset";
    assert_rx_reset(2);
    cycles(12);
    expect_reg(A_STATUS, 32'h28, "STATUS during carrier 2 reset");
    expect_reg(part_reg(2, R_STATE), 32'h2, "carrier 2 STATE during its reset");
    release_rx_reset(2);
    cycles(20);
    expect_reg(A_STATUS, 32'h20, "STATUS after carrier 2 reset");
    expect_reg(part_reg(2, R_STATE), 32'h0, "carrier 2 STATE after its reset");

    // traffic again
    phase = "traffic after the register tests";
    manual_target(300);
    for (int n = 0; n < 4; n++)
      void'(far_send(n, make_fragment(n, 3), cycle));
    drain("traffic after the register tests");
    check_counters("after the register tests");
  endtask

  // ==================================================================
  // each reset alone in traffic

  task automatic reset_traffic_on();
    for (int n = 0; n < 4; n++) begin
      gen_len_low[n] = 6;
      gen_len_high[n] = 16;
      gen_gap_low[n] = 10;
      gen_gap_high[n] = 50;
    end
    start_traffic(4'hF);
  endtask

  task automatic test_reset_domains();
    bit [31:0] value;
    bit [31:0] time_before;
    fragment f;
    watchdog_us = 400;
    phase = "reset setup";
    delay = '{60, 90, 120, 150};
    set_all(R_SAMPLE_INTERVAL, 256);
    manual_target(520);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    reset_traffic_on();
    wait_state(32'h1F, 32'h1F, 3000, "acquisition");

    // each carrier reset alone, in the middle of a fragment
    for (int n = 0; n < 4; n++) begin
      phase = $sformatf("carrier %0d reset", n);
      while (current[n] == null || beat_pos[n] < 14 || beat_list[n].size() - beat_pos[n] < 14)
        @(posedge core_clk);
      abandon(n, FATE_RESET);
      assert_rx_reset(n);
      // a whole fragment sent during the reset is discarded
      f = make_fragment(n, 2, 1, 1, 0, -1, FATE_LOST);
      job_q[n].push_back(f);
      cycles(14);
      expect_reg(A_STATUS, 32'h20 | (32'h2 << n), "STATUS during a carrier reset");
      expect_reg(part_reg(n, R_STATE), 32'h2, "STATE during a carrier reset");
      wait (current[n] == null && job_q[n].size() == 0);
      #(min_rx_reset(n));
      release_rx_reset(n);
      // a fragment on the first edge allowed after the reset, with the clock
      // stopped since the discarded one, and one after it; both must pass
      void'(first_strobe(n, 1, "first after a carrier reset"));
      void'(far_send(n, make_fragment(n, 2), cycle + 20));
      cycles(20);
      expect_reg(A_STATUS, 32'h20, "STATUS after a carrier reset");
      wait_state(32'(1 << n), 32'h0, 400, "carrier reset clears dly_valid");
      wait_state(32'h1F, 32'h1F, 3000, "carrier acquires again");
    end

`ifdef BRX_LAYOUT_REV2
    // a core reset in traffic clears EGRESS_HELD, and a read of it waits
    // for the reset's end
    phase = "core reset with EGRESS_HELD set";
    check_held("in traffic under a random egr_ready", 1);
    assert_core_reset();
    fork
      begin
        #300;
        release_core_reset();
      end
    join_none
    cycles(4);
    check_held("in the first access after a core reset", 0);
    if ($realtime < core_reset_time + 300)
      fail("an EGRESS_HELD read completed during core reset");
    manual_target(520);
    cycles(600);

`endif
    // core reset alone, with a read waiting for its end
    phase = "core reset";
    cfg_write(part_reg(1, R_SAMPLE_INTERVAL), 256);
    assert_core_reset();
    #1;
    if (egr_valid)
      fail("egr_valid high 1 ns after core_rst_n fell");
    fork
      begin
        #500;
        release_core_reset();
      end
    join_none
    cycles(4);
    cfg_read(A_GUARD, value);
    if (value != 16)
      fail($sformatf("GUARD reads %0d in the first access after core reset", value));
    if ($realtime < core_reset_time + 500)
      fail("a GUARD read completed during core reset");
    expect_reg(A_CONTROL, 32'hF1, "CONTROL after core reset");
    expect_reg(A_FS_LEVEL, 0, "FS_LEVEL after core reset");

    // a partition register in the first access after a second core reset
    assert_core_reset();
    fork
      begin
        #300;
        release_core_reset();
      end
    join_none
    cycles(4);
    cfg_read(part_reg(1, R_SAMPLE_INTERVAL), value);
    if (value != 1024)
      fail($sformatf("carrier 1 SAMPLE_INTERVAL reads %0d in the first access after core reset", value));
    // a write waiting for the end of a third core reset
    assert_core_reset();
    fork
      begin
        #300;
        release_core_reset();
      end
    join_none
    cycles(4);
    cfg_write(A_GUARD, 32'h77);
    expect_reg(A_GUARD, 32'h77, "GUARD written across a core reset");
    cfg_write(A_GUARD, 16);
    set_all(R_SAMPLE_INTERVAL, 256);
    manual_target(520);
    cycles(3000);
    wait_state(32'h1F, 32'h1F, 3000, "acquisition after core reset");

    // cfg reset alone during a write, late and early in the handshake
    phase = "cfg reset";
    cfg_read(A_TIME, time_before);
    start_bg(1'b1, A_GUARD, 32'h55);
    repeat (4) @(posedge cfg_clk);
    #3;
    cfg_reset(400);
    wait (bg_done);
    // the first access after the reset ends
    cfg_read(A_GUARD, value);
    if (value != 32'h55)
      fail($sformatf("GUARD reads %0d after a cfg reset late in its write, the core side completes it", value));
    cfg_read(A_TIME, value);
    if (int'(value - time_before) < 50)
      fail("TIME did not advance across a cfg reset");
    start_bg(1'b1, A_GUARD, 32'h66);
    #1;
    cfg_reset(min_cfg_reset());
    wait (bg_done);
    cfg_read(A_GUARD, value);
    if (value != 32'h55 && value != 32'h66)
      fail($sformatf("GUARD reads %0d after a cfg reset early in its write", value));
    cfg_write(A_GUARD, 16);
    cycles(600);
    drain("after the domain resets", 8000);
    check_counters("after the domain resets");
    reset_release_cases();
  endtask

  // ==================================================================
  // resets at their minimum length from a random state

  bit background_reads = 0;

  task automatic id_reader();
    bit [31:0] value;
    int status;
    while (background_reads) begin
      cfg_access(1'b0, A_ID, 32'h0, value, status);
      if (status == CFG_OK && value != ID_VALUE)
        fail($sformatf("ID reads %08h around a reset", value));
      if (status == CFG_TIMEOUT)
        fail("ID read timed out");
      repeat (rnd_range(1, 12)) @(posedge cfg_clk);
    end
  endtask

  task automatic test_reset_minimum();
    int kinds[$];
    int kind;
    int n;
    int longest;
    real length;
    bit [31:0] value;
    watchdog_us = 500;
    phase = "random start";
    longest = 0;
    for (int c = 0; c < 4; c++) begin
      delay[c] = rnd_range(40, 220);
      if (delay[c] > longest)
        longest = delay[c];
      rx_period[c] = 10.0 + real'(rnd_range(0, 40)) / 1000.0;
      gen_len_low[c] = 1;
      gen_len_high[c] = rnd_range(4, 32);
      gen_gap_low[c] = rnd_range(2, 20);
      gen_gap_high[c] = rnd_range(40, 120);
    end
    gen_crc_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = rnd_range(50, 100);
    cfg_write(A_GUARD, rnd_range(0, 64));
    cfg_write(A_HOLD_SPAN, rnd_range(1000, 6000));
    set_all(R_SAMPLE_INTERVAL, rnd_range(64, 512));
    manual_target(longest + 420);
    for (int c = 0; c < 4; c++)
      model.part_unknown(c, P_LATE);
    start_traffic(4'hF);
    background_reads = 1;
    fork
      id_reader();
    join_none

    // core alone, each carrier, cfg alone, all together, core with one carrier
    kinds = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int i = kinds.size() - 1; i > 0; i--) begin
      int j = rnd_range(0, i);
      int swap = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = swap;
    end
    foreach (kinds[i]) begin
      kind = kinds[i];
      cycles(rnd_range(500, 2000));
      #(real'(rnd_range(0, 199)) / 10.0);
      n = rnd_range(0, 3);
      // the first edge of each carrier's next fragment at a random phase of its first allowed cycle
      for (int c = 0; c < 4; c++)
        strobe_lag[c] = real'(rnd_range(1, int'(core_period * 10.0) - 5)) / 10.0;
      case (kind)
        0: begin
          phase = "core reset at its minimum";
          core_reset(min_core_reset());
        end
        1, 2, 3, 4: begin
          n = kind - 1;
          phase = $sformatf("carrier %0d reset at its minimum", n);
          rx_reset(n, min_rx_reset(n), FATE_MAYBE);
        end
        5: begin
          phase = "cfg reset at its minimum";
          cfg_reset(min_cfg_reset());
        end
        default: begin
          phase = "resets together at their minimum";
          length = min_core_reset();
          abandon(0, FATE_MAYBE);
          abandon(1, FATE_MAYBE);
          abandon(2, FATE_MAYBE);
          abandon(3, FATE_MAYBE);
          for (int c = 0; c < 4; c++)
            if (kind == 7 || c == n)
              assert_rx_reset(c);
          if (kind == 7)
            assert_cfg_reset();
          assert_core_reset();
          #(length);
          for (int c = 0; c < 4; c++)
            if (kind == 7 || c == n)
              release_rx_reset(c);
          if (kind == 7)
            cfg_rst_n = 1'b1;
          release_core_reset();
        end
      endcase
      // a fragment on every carrier that the reset cleared, on its first allowed edge
      for (int c = 0; c < 4; c++)
        if (kind == 0 || kind >= 6 || c == kind - 1)
          void'(first_strobe(c, rnd_range(1, 8), $sformatf("first after %s", phase)));
      if (kind == 0 || kind >= 6) begin
        // the first access after the core reset sees reset values
        expect_reg(A_GUARD, 16, "GUARD after a core reset");
        expect_reg(A_CONTROL, 32'hF1, "CONTROL after a core reset");
        expect_reg(part_reg(rnd_range(0, 3), R_SAMPLE_INTERVAL), 1024, "SAMPLE_INTERVAL after a core reset");
        expect_reg(A_FS_LEVEL, 0, "FS_LEVEL after a core reset");
        cfg_write(A_GUARD, rnd_range(0, 64));
        manual_target(longest + 420);
        for (int c = 0; c < 4; c++)
          model.part_unknown(c, P_LATE);
      end
      cycles(20);
      expect_reg(A_STATUS, 32'h20, "STATUS after the resets");
    end
    phase = "after the minimum resets";
    cycles(1500);
    background_reads = 0;
    wait (!cfg_busy);
    drain("after the minimum resets", 10000);
    check_counters("after the minimum resets");
  endtask

  // ==================================================================
  // resets swept across transfers between clocks

  int sweep_held = 0;
  int sweep_again = 0;

  task automatic sweep_core_reset_read(int offset, bit write);
    bit [31:0] value;
    bit [31:0] known;
    bit acked_before;
    int status;
    known = (write ? 32'h2000 : 32'h1000) + 32'(offset);
    if (!write)
      cfg_write(A_GUARD, known);
    align_cfg_edge();
    start_bg(write, A_GUARD, known);
    #(real'(offset) * core_period + 1.3);
    acked_before = cfg_ack;
    core_reset(min_core_reset());
    wait (bg_done);
    value = bg_value;
    status = bg_status;
    if (status != CFG_OK)
      fail($sformatf("access at reset offset %0d ended with status %0d", offset, status));
    if (!write) begin
      if (value != known && value != 16)
        fail($sformatf("read across a core reset at offset %0d returned %08h, expected %08h or 16", offset, value, known));
      if (acked_before && value != known)
        fail($sformatf("read acknowledged before the core reset at offset %0d returned %08h", offset, value));
      if (value == known)
        sweep_held++;
      else
        sweep_again++;
    end else begin
      cfg_read(A_GUARD, value);
      if (value != known && value != 16)
        fail($sformatf("write across a core reset at offset %0d left GUARD at %08h", offset, value));
      if (acked_before && value != 16)
        fail($sformatf("write acknowledged before the core reset at offset %0d survived it (%08h)", offset, value));
    end
  endtask

  task automatic sweep_cfg_reset(int offset, bit write);
    bit [31:0] value;
    bit [31:0] known;
    bit [31:0] previous;
    int status;
    previous = 32'h3000 + 32'(offset);
    cfg_write(A_GUARD, previous);
    known = 32'h4000 + 32'(offset);
    align_cfg_edge();
    start_bg(write, A_GUARD, known);
    #(real'(offset) * core_period + 1.3);
    cfg_reset(min_cfg_reset());
    wait (bg_done);
    value = bg_value;
    status = bg_status;
    if (status == CFG_OK && !write && value != previous)
      fail($sformatf("read completed across a cfg reset at offset %0d with %08h", offset, value));
    cfg_read(A_GUARD, value);
    if (write ? (value != previous && value != known) : (value != previous))
      fail($sformatf("GUARD reads %08h after a cfg reset at offset %0d", value, offset));
  endtask

  task automatic test_reset_sweep();
    fragment first;
    longint edge_mark;
    bit [31:0] value;
    watchdog_us = 600;
    delay = '{40, 50, 60, 70};

    // R10: core reset in each cycle of a register read, then of a write
    phase = "core reset across a read";
    for (int k = 0; k < 36; k++)
      sweep_core_reset_read(k, 0);
    note($sformatf("reads across a core reset: %0d completed with held data, %0d performed again", sweep_held,
                   sweep_again));
    phase = "core reset across a write";
    for (int k = 0; k < 36; k++)
      sweep_core_reset_read(k, 1);

    // cfg reset in each cycle of a read and of a write
    phase = "cfg reset across a read";
    for (int k = 0; k < 30; k++)
      sweep_cfg_reset(k, 0);
    phase = "cfg reset across a write";
    for (int k = 0; k < 30; k++)
      sweep_cfg_reset(k, 1);

    // carrier reset swept across the last beats of a fragment and their crossing
    phase = "carrier reset across a FIFO write";
    manual_target(300);
    for (int k = 0; k < 30; k++) begin
      while (!carriers_idle())
        @(posedge core_clk);
      first = make_fragment(1, 1, 1, 1, 0, 7);
      send_now(1, first);
      while (current[1] != first)
        @(posedge core_clk);
      edge_mark = start_edges[1] + 5;
      wait (rx_edges[1] >= edge_mark);
      #(real'(k) * 3.9);
      make_maybe(first);
      rx_reset(1, min_rx_reset(1), FATE_MAYBE);
      void'(far_send(1, make_fragment(1, 2), cycle + 20));
      cycles(40);
    end
    drain("carrier reset sweep", 6000);
    check_counters("after the carrier reset sweep");

    // core reset swept the same way
    phase = "core reset across a FIFO write";
    for (int k = 0; k < 12; k++) begin
      while (!carriers_idle())
        @(posedge core_clk);
      first = make_fragment(2, 1, 1, 1, 0, 7);
      send_now(2, first);
      while (current[2] != first)
        @(posedge core_clk);
      edge_mark = start_edges[2] + 5;
      wait (rx_edges[2] >= edge_mark);
      #(real'(k) * 8.3);
      core_reset(min_core_reset());
      manual_target(200);
      void'(far_send(2, make_fragment(2, 2), cycle + 20));
      void'(far_send(0, make_fragment(0, 1), cycle + 25));
      drain("core reset sweep", 3000);
    end
    check_counters("after the core reset sweep");

    // R5: core reset while core_clk is stopped, with old data in the core
    phase = "core reset with core_clk stopped";
    ready_mode = READY_LOW;
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 6; i++)
        void'(far_send(n, make_fragment(n, rnd_range(1, 8)), cycle + 10 * i));
    cycles(700);
    @(negedge core_clk);
    core_run = 0;
    #40;
    assert_core_reset();
    #1;
    if (egr_valid)
      fail("egr_valid high 1 ns after core_rst_n fell with core_clk stopped");
    cfg_read(A_STATUS, value);
    if (value != 32'h21)
      fail($sformatf("STATUS reads %02h during core reset with core_clk stopped", value));
    // a whole fragment while core_clk is stopped must be discarded
    first = make_fragment(3, 2, 1, 1, 0, -1, FATE_LOST);
    job_q[3].push_back(first);
    fork
      begin
        #600;
        core_run = 1;
        #(min_core_reset());
        release_core_reset();
      end
    join_none
    cfg_read(A_GUARD, value);
    if (value != 16)
      fail($sformatf("GUARD reads %0d after core reset with core_clk stopped", value));
    ready_mode = READY_ALWAYS;
    cycles(300);
    manual_target(300);
    for (int n = 0; n < 4; n++)
      void'(far_send(n, make_fragment(n, rnd_range(1, 8)), cycle + 5));
    drain("after core reset with core_clk stopped", 3000);
    check_counters("after core reset with core_clk stopped");
  endtask

  // ==================================================================
  // the first fragment after a release, every carrier clock stopped since the reset

  // the far end's time follows tb_time, so a stamp lies delay[n] cycles before its first beat
  function automatic void align_far_end();
    far_rate = 0.0;
    far_base = longint'(ref_time) - cycle;
  endfunction

  task automatic check_reached(fragment list[$], string when);
    foreach (list[i])
      if (!first_word_time.exists(list[i].id))
        fail($sformatf("%s: %s never left egress", when, list[i].describe()));
  endtask

  task automatic reset_release_cases();
    fragment firsts[$];
    fragment followers[$];
    fragment early;
    realtime next_core_edge;
    longint edge_mark;
    int mid;
    int between;
    int mid_rounds = 0;
    int between_rounds = 0;
    int values[4] = '{300, 430, 560, 690};
    int probes_before = strobe_probes;
    watchdog_us = $realtime / 1000.0 + 300.0;
    phase = "release setup";
    // every stamp 300 to 700 cycles before its first beat, under a manual target of 1500
    wait_carriers_idle();
    for (int n = 0; n < 4; n++)
      set_delay(n, values[n]);
    ready_mode = READY_ALWAYS;
    align_far_end();
    target_manual = 1500;
    enable_mask = 4'hF;
    cfg_write(A_TARGET_MANUAL, 32'd1500);
    cfg_write(A_CONTROL, 32'hF0);
    for (int n = 0; n < 4; n++) begin
      gen_len_low[n] = 1;
      gen_len_high[n] = 16;
      gen_gap_low[n] = 10;
      gen_gap_high[n] = 60;
    end
    start_traffic(4'hF);
    cycles(2500);

    // Core reset in mid-traffic: every demodulator stops its clock, in the
    // middle of a fragment or between two, core_rst_n is low for 16 core
    // cycles with no carrier clock running, and each carrier sends again
    // from the first edge allowed after the release.
    for (int round = 0; round < 4; round++) begin
      phase = $sformatf("core reset %0d with every carrier clock stopped", round);
      cycles(rnd_range(200, 800));
      // round 1 stops every carrier inside a 32-word fragment, round 2 all between fragments
      if (round == 1 || round == 2) begin
        stop_traffic(4'hF);
        wait_generators();
        wait_carriers_idle();
        if (round == 1)
          for (int n = 0; n < 4; n++)
            void'(far_send(n, make_fragment(n, 32), cycle - delay[n]));
        cycles(rnd_range(20, 100));
      end
      #(real'(rnd_range(0, 99)) / 10.0);
      mid = 0;
      between = 0;
      for (int n = 0; n < 4; n++) begin
        rx_stop[n] = 1;
        if (current[n] != null && beat_pos[n] < beat_list[n].size())
          mid++;
        else
          between++;
      end
      if (mid == 4)
        mid_rounds++;
      if (between == 4)
        between_rounds++;
      note($sformatf("%s: %0d carriers stopped inside a fragment, %0d between", phase, mid, between));
      // the clock cycle in progress ends before the reset
      #(1.5 * max_rx_period() + 1.0);
      reset_clock = 0;
      assert_core_reset();
      #1;
      if (egr_valid)
        fail("egr_valid high 1 ns after core_rst_n fell");
      #(16 * core_period + 0.01 - 1);
      // the demodulators give up the fragments they stopped in
      for (int n = 0; n < 4; n++) begin
        beat_pos[n] = beat_list[n].size();
        current[n] = null;
        cut_fragment[n] = null;
        rx_stop[n] = 0;
      end
      release_core_reset();
      reset_clock = 1;
      align_far_end();
      for (int n = 0; n < 4; n++)
        firsts.push_back(first_strobe(n, rnd_range(1, 16), $sformatf("first after core reset %0d", round)));
      // TARGET_MANUAL first, so that no fragment is released under a target of 0
      cfg_write(A_TARGET_MANUAL, 32'd1500);
      cfg_write(A_CONTROL, 32'hF0);
      start_traffic(4'hF);
      cycles(rnd_range(1500, 2500));
    end
    if (mid_rounds == 0 || between_rounds == 0)
      fail($sformatf("bench: %0d core resets with every carrier inside a fragment and %0d with all between, one of each needed",
                     mid_rounds, between_rounds));

    // Carrier reset between fragments: the clock gives 4 to 6 beats, which
    // the reset discards, and stops; rx_rst_n is low for 17 core cycles, and
    // the carrier's next fragment of two payload words starts on the first
    // edge allowed after it.
    for (int n = 0; n < 4; n++) begin
      phase = $sformatf("carrier %0d reset with its clock stopped", n);
      stop_traffic(4'(1 << n));
      wait_generator(n);
      while (current[n] != null || job_q[n].size() > 0)
        @(posedge core_clk);
      cycles(rnd_range(20, 40));
      #(real'(rnd_range(0, 84)) / 10.0);
      assert_rx_reset(n);
      #(17 * core_period);
      release_rx_reset(n);
      firsts.push_back(first_strobe(n, 2, "first after a carrier reset"));
      cycles(rnd_range(100, 300));
      start_traffic(4'(1 << n));
    end

    // Header strobe captured while rx_rst_n is still low. The beat is written
    // on the falling edge, which comes after the first core_clk edge after the
    // release, and it must still be discarded with the reset. The rest of the
    // header and its payload then find no fragment open.
    for (int n = 0; n < 4; n++) begin
      phase = $sformatf("carrier %0d strobe captured just before its reset ends", n);
      stop_traffic(4'(1 << n));
      wait_generator(n);
      while (current[n] != null || job_q[n].size() > 0)
        @(posedge core_clk);
      cycles(rnd_range(20, 40));
      reset_clock = 0;
      assert_rx_reset(n);
      reset_clock = 1;
      #(17 * core_period);
      @(negedge core_clk);
      early = make_fragment(n, 1, 1, 1, 0, 7, FATE_LOST);
      early.label = "strobe during a carrier reset";
      edge_mark = rx_edges[n];
      send_now(n, early);
      wait (rx_edges[n] > edge_mark);
      next_core_edge = last_core_edge + core_period;
      if ($realtime + rx_period[n] / 2 <= next_core_edge)
        fail($sformatf("bench: carrier %0d writes its strobe beat before the first core_clk edge after the release", n));
      #((next_core_edge - $realtime) / 2);
      release_rx_reset(n);
      followers.push_back(make_fragment(n, 2, 1, 1, 0, 7));
      void'(far_send(n, followers[$], cycle - delay[n]));
      cycles(rnd_range(100, 300));
      start_traffic(4'(1 << n));
    end
    cycles(500);
    drain("after the releases", 6000);
    check_reached(firsts, "after the releases");
    check_reached(followers, "after a strobe during a carrier reset");
    if (strobe_probes - probes_before != firsts.size())
      fail($sformatf("bench: %0d of %0d first fragments had their first edge checked", strobe_probes - probes_before,
                     firsts.size()));
    check_counters("after the first fragments after releases");
    slow_clock_reset_cases();
  endtask

  // ==================================================================
  // beats captured during a reset with a slow carrier clock

  // One beat driven on carrier n's pins: the data settle 2 ns before the
  // rising edge, and the clock stays high for `high` ns.
  task automatic direct_edge(int n, bit [16:0] beat, real high);
    rx_data[n] = beat[15:0];
    rx_frame[n] = beat[16];
    #2.0;
    rx_clk[n] = 1'b1;
    rx_edges[n]++;
    #(high);
    rx_clk[n] = 1'b0;
  endtask

  // The beats of f after its first, without the frame bit, at `period` ns
  task automatic direct_rest(int n, fragment f, real period);
    bit [16:0] beats[$];
    beats = f.beats();
    for (int i = 1; i < beats.size(); i++) begin
      direct_edge(n, {1'b0, beats[i][15:0]}, period / 2);
      #(period / 2 - 2.0);
    end
  endtask

  // A header strobe whose rising edge of rx_clk comes during a reset is
  // discarded at any carrier clock rate, however late its falling edge comes
  // after the release. The rest of its fragment follows the release without
  // a frame bit and finds no fragment open, so nothing is stored, counted or
  // sent. Each carrier's pins are driven here directly, with no fragment
  // registered with the model, so any word of it at egress and any count
  // fails the run. A fragment sent afterwards on each carrier must arrive.
  task automatic slow_clock_reset_cases();
    fragment lost[4];
    fragment followers[$];
    bit [16:0] first_beats[$];
    bit [15:0] strobe_data[4];
    real periods[2] = '{20.0, 40.0};
    real lead;
    realtime asserted;
    realtime release_at;
    watchdog_us = $realtime / 1000.0 + 400.0;
    wait_carriers_idle();
    align_far_end();
    target_manual = 1500;
    enable_mask = 4'hF;
    cfg_write(A_TARGET_MANUAL, 32'd1500);
    cfg_write(A_CONTROL, 32'hF0);

    // Carrier reset at 50 and 25 MHz on every carrier: four idle beats during
    // the reset, then the strobe's rising edge 0.9 ns before rx_rst_n rises,
    // and the release 0.1 to 0.4 ns before a rising edge of core_clk. The
    // clock falls half a period after the strobe's edge, after the FIFO's
    // synchronizer has released its write side.
    foreach (periods[p]) begin
      for (int n = 0; n < 4; n++) begin
        phase = $sformatf("carrier %0d strobe 0.9 ns before its reset ends, at %0.0f MHz", n, 1000.0 / periods[p]);
        stop_traffic(4'(1 << n));
        wait_generator(n);
        while (current[n] != null || job_q[n].size() > 0)
          @(posedge core_clk);
        cycles(rnd_range(20, 40));
        rx_period[n] = periods[p];
        reset_clock = 0;
        assert_rx_reset(n);
        reset_clock = 1;
        asserted = $realtime;
        for (int k = 0; k < 4; k++) begin
          direct_edge(n, {1'b0, 16'(rnd())}, periods[p] / 2);
          #(periods[p] / 2 - 2.0);
        end
        // the release 0.1 to 0.4 ns ahead of a core edge, with the reset at least its minimum
        @(posedge core_clk);
        while ($realtime + core_period - 0.5 - asserted < min_rx_reset(n))
          @(posedge core_clk);
        lead = 0.1 + 0.1 * n;
        lost[n] = make_fragment(n, 2, 1, 1, 0, 7, FATE_LOST);
        lost[n].ts = farend_ts(cycle - delay[n]);
        first_beats = lost[n].beats();
        rx_data[n] = first_beats[0][15:0];
        rx_frame[n] = 1'b1;
        #(core_period - lead - 0.9);
        rx_clk[n] = 1'b1;
        rx_edges[n]++;
        #0.9;
        release_at = $realtime;
        release_rx_reset(n);
        #(periods[p] / 2 - 0.9);
        rx_clk[n] = 1'b0;
        rx_frame[n] = 1'b0;
        if ($realtime - release_at <= lead + core_period)
          fail($sformatf("bench: carrier %0d strobe fell %0.2f ns after the release, before the FIFO's release",
                         n, $realtime - release_at));
        // the rest of the fragment from the fifth core edge after the release
        while ($realtime < release_at + lead + 4 * core_period - 0.01)
          @(posedge core_clk);
        direct_rest(n, lost[n], periods[p]);
        rx_period[n] = 10.0;
        cycles(rnd_range(20, 40));
        followers.push_back(make_fragment(n, 2, 1, 1, 0, 7));
        followers[$].label = "after a strobe during a slow carrier's reset";
        void'(far_send(n, followers[$], cycle - delay[n]));
        cycles(rnd_range(100, 300));
        start_traffic(4'(1 << n));
      end
    end
    cycles(500);
    drain("after strobes during slow carriers' resets", 6000);
    check_reached(followers, "after a strobe during a slow carrier's reset");
    check_counters("after strobes during slow carriers' resets");

    // Core reset of the minimum length with every carrier at 10 MHz: three
    // idle beats, then each carrier's strobe 1, 2, 4 and 6 ns before
    // core_rst_n rises, 0.3 ns ahead of a core edge. The clock falls 50 ns
    // after the strobe, after the six flops that the release passes.
    phase = "strobes during a core reset at 10 MHz";
    stop_traffic(4'hF);
    wait_generators();
    wait_carriers_idle();
    cycles(rnd_range(20, 40));
    for (int n = 0; n < 4; n++)
      rx_period[n] = 100.0;
    reset_clock = 0;
    assert_core_reset();
    reset_clock = 1;
    asserted = $realtime;
    for (int n = 0; n < 4; n++)
      lost[n] = make_fragment(n, 2, 1, 1, 0, 7, FATE_LOST);
    for (int n = 0; n < 4; n++) begin
      fork
        automatic int c = n;
        for (int k = 0; k < 3; k++) begin
          direct_edge(c, {1'b0, 16'(rnd())}, 50.0);
          #48.0;
        end
      join_none
    end
    #1;
    if (egr_valid)
      fail("egr_valid high 1 ns after core_rst_n fell");
    @(posedge core_clk);
    while ($realtime + core_period - 0.3 - asserted < min_core_reset() + 20.0)
      @(posedge core_clk);
    release_at = $realtime + core_period - 0.3;
    for (int n = 0; n < 4; n++) begin
      lost[n].ts = farend_ts(cycle - delay[n]);
      first_beats = lost[n].beats();
      strobe_data[n] = first_beats[0][15:0];
    end
    for (int n = 0; n < 4; n++) begin
      fork
        automatic int c = n;
        automatic real early = (c == 0) ? 1.0 : (c == 1) ? 2.0 : (c == 2) ? 4.0 : 6.0;
        begin
          rx_data[c] = strobe_data[c];
          rx_frame[c] = 1'b1;
          #(release_at - early - $realtime);
          rx_clk[c] = 1'b1;
          rx_edges[c]++;
          #50.0;
          rx_clk[c] = 1'b0;
          rx_frame[c] = 1'b0;
        end
      join_none
    end
    #(release_at - $realtime);
    release_core_reset();
    // the rest of each fragment from the eighth core edge after the release
    while ($realtime < release_at + 0.3 + 7 * core_period - 0.01)
      @(posedge core_clk);
    for (int n = 0; n < 4; n++) begin
      fork
        automatic int c = n;
        direct_rest(c, lost[c], 100.0);
      join_none
    end
    #(6 * 100.0);
    for (int n = 0; n < 4; n++)
      rx_period[n] = 10.0;
    align_far_end();
    cfg_write(A_TARGET_MANUAL, 32'd1500);
    cfg_write(A_CONTROL, 32'hF0);
    followers.delete();
    for (int n = 0; n < 4; n++) begin
      followers.push_back(make_fragment(n, 2, 1, 1, 0, 7));
      followers[$].label = "after strobes during a core reset at 10 MHz";
      void'(far_send(n, followers[$], cycle - delay[n]));
    end
    cycles(2500);
    drain("after strobes during a core reset at 10 MHz", 6000);
    check_reached(followers, "after strobes during a core reset at 10 MHz");
    check_counters("after strobes during a core reset at 10 MHz");
  endtask

  // ==================================================================
  // the hold floor: a carrier without dly_valid exactly HOLD_SPAN behind

  task automatic hold_floor_cases();
    int F = 0;
    int R = 1;
    int D = 200;
    int spans[2] = '{1000, 999};
    int span;
    bit [31:0] dly_max;
    bit [31:0] target;
    longint tau;
    fragment x;
    fragment y;
    fragment pairs[$];
    watchdog_us = $realtime / 1000.0 + 500.0;
    phase = "hold floor setup";
    wait_carriers_idle();
    align_far_end();
    // fragments wait under a manual target until F has acquired
    manual_target(3000);
    // both histories have timed out since the carriers fell quiet
    wait_state(32'h03, 32'h00, 2000, "F and R without dly_valid");
    cfg_write(A_GUARD, 16);
    cfg_write(part_reg(F, R_SAMPLE_INTERVAL), 64);
    // F must not time out while egress drains between the two phases
    cfg_write(part_reg(F, R_SAMPLE_TIMEOUT), 256);
    // R never acquires, so its carrier holds the floor up
    cfg_write(part_reg(R, R_ACQUIRE_COUNT), 1000);
    cfg_write(A_HOLD_SPAN, spans[0]);
    // LATE counts from here, and must stay 0
    for (int n = F; n <= R; n++) begin
      cfg_write(part_reg(n, R_COUNTERS + P_LATE), 0);
      model.part_set(n, P_LATE, 0);
    end
    auto_target(4'h3);
    // F's first beat D cycles after its stamp
    set_delay(F, D);
    for (int i = 0; i < 4; i++) begin
      void'(far_send(F, make_fragment(F, 1, 1, 1, 0, 7), cycle));
      cycles(100);
    end
    wait_state(32'h13, 32'h11, 3000, "F acquires alone");
    expect_reg(part_reg(F, R_WORD_PERIOD), 38, "F WORD_PERIOD after one-word fragments");

    // R exactly HOLD_SPAN later than F, at 1000 and at 999
    foreach (spans[b]) begin
      span = spans[b];
      phase = $sformatf("R %0d cycles behind F under HOLD_SPAN %0d", span, span);
      cfg_write(A_HOLD_SPAN, span);
      wait_state(32'h13, 32'h11, 10, "F valid and R not");
      check_target_rule(phase, 16, span, target);
      cfg_read(part_reg(F, R_DLY_MAX), dly_max);
      if (target != dly_max + 32'(span) + 32'd16)
        fail($sformatf("%s: TARGET %08h, F's DLY_MAX %08h plus HOLD_SPAN %0d plus GUARD 16 gives %08h", phase, target,
                       dly_max, span, dly_max + 32'(span) + 32'd16));
      set_delay(R, D + span);
      // Y is due 1 to 12 cycles after X, whose last word comes 33 words after its first beat
      for (int k = 0; k < 40; k++) begin
        tau = cycle;
        x = make_fragment(R, 32, 1, 1, 0, 7);
        x.label = $sformatf("X%0d", k);
        void'(far_send(R, x, tau));
        y = make_fragment(F, 1, 1, 1, 0, 7);
        y.label = $sformatf("Y%0d", k);
        void'(far_send(F, y, tau + 1 + k % 12));
        pairs.push_back(x);
        pairs.push_back(y);
        cycles(400);
      end
      drain(phase, 4000);
      check_reached(pairs, phase);
    end
    check_counters("after the hold floor cases");
  endtask

  // ==================================================================
  // main

  bit brought_up = 0;

  initial begin
    string text;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0)
      rng_state = 1;
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    fork
      core_clock();
      cfg_clock();
    join_none
    for (int n = 0; n < 4; n++) begin
      automatic int c = n;
      fork
        carrier_run(c);
      join_none
    end
    case (test_name)
      "workload", "errors", "overflow", "order", "target_rate", "target_live", "gap", "registers",
      "reset_domains", "reset_minimum", "reset_sweep": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    bring_up();
    brought_up = 1;
  end

  // Each test runs in an initial block of its own once the bring-up is
  // done. Verilator builds every initial block, with the tasks that it calls
  // inlined, as one C++ function, which takes the compiler far longer when
  // all the tests share one.
  task automatic end_test();
    phase = "end";
    if (model.ambiguous > 0)
      fail($sformatf("%0d expectations were ambiguous", model.ambiguous));
    finish_run();
  endtask

  initial begin
    wait (brought_up);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "errors") begin
      test_errors();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "overflow") begin
      test_overflow();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "order") begin
      test_order();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "target_rate") begin
      test_target_rate();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "target_live") begin
      test_target_live();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "gap") begin
      test_gap();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "reset_domains") begin
      test_reset_domains();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "reset_minimum") begin
      test_reset_minimum();
      end_test();
    end
  end

  initial begin
    wait (brought_up);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      end_test();
    end
  end

  // watchdog
  initial begin
    #1000;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    fail($sformatf("watchdog after %0.0f us in %s", watchdog_us, phase));
    finish_run();
  end

endmodule
