`timescale 1ns/1ps

module ctu_tb;
  import ctu_reference::*;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 320.0;
  localparam realtime CONFIG_DELAY = 160.0;

  // cycles from the rise of link_up, or 16 pclk periods after the CTRL write, to the first request issued
  // normally: four for the synchronizer, 18 to the fence end and the ready, 8 through to egress
  localparam int FENCE_END_BOUND = 30;
  // cycles in which posted writes and an ordered read pass a UIO read that waits for a tag
  localparam int POSTED_RELEASE_BOUND = 100;
  // the same while the one bank with UIO tags is taken in pass 1 in every cycle, twice the 30 cycles that they
  // take without the UIO read
  localparam int BUSY_RELEASE_BOUND = 60;
  // the same while that bank is free in pass 1 but other ports' posted releases rank ahead of the UIO read in pass 2.
  // The port takes a posted write every two cycles and each leaves 12 cycles after it is taken, so without the UIO
  // read the sixth leaves about 25 cycles after the burst and the ordered read a cycle later, and the bound is again
  // twice 30.
  localparam int OUTRANKED_RELEASE_BOUND = 60;
  // cycles from allocation to the end of an unanswered request at TIMEOUT 200, three periods and queueing.
  // The specification allows 85,900 here, but this workload reports about one tag in four cycles, and the
  // bound holds it to that rate.
  localparam int EXPIRY_BOUND = 3000;
  // queueing of a lone expired tag: its report within 166 cycles and its error completion 250 after that
  localparam int LONE_EXPIRY_QUEUEING = 416;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDRESS_ECC_INJECT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_UNEXPECTED = 12'h010;
  localparam logic [11:0] ADDRESS_ECC_CORRECTED = 12'h014;
  localparam logic [11:0] ADDRESS_ECC_UNCORRECTABLE = 12'h018;
  localparam logic [11:0] ADDRESS_TIMEOUTS = 12'h01C;

  class apb_operation;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit done;
    bit error;
    bit aborted;
    int wait_states;

    function new();
      done = 0;
      error = 0;
      aborted = 0;
      wait_states = 0;
    endfunction
  endclass

  string test;
  string then_test;
  int seed;
  realtime clk_period;
  realtime clk_high;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [3:0] link_up;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0] cpl_valid;
  logic [3:0] cpl_ready;
  logic [3:0] egr_valid;
  logic [3:0] egr_ready;
  header_t req_hdr [4];
  header_t cpl_hdr [4];
  header_t egr_hdr [4];

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  ctu_top dut (
    .req0_valid(req_valid[0]),
    .req0_hdr(req_hdr[0]),
    .req0_ready(req_ready[0]),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_hdr(cpl_hdr[0]),
    .cpl0_ready(cpl_ready[0]),
    .egr0_valid(egr_valid[0]),
    .egr0_hdr(egr_hdr[0]),
    .egr0_ready(egr_ready[0]),
    .req1_valid(req_valid[1]),
    .req1_hdr(req_hdr[1]),
    .req1_ready(req_ready[1]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_hdr(cpl_hdr[1]),
    .cpl1_ready(cpl_ready[1]),
    .egr1_valid(egr_valid[1]),
    .egr1_hdr(egr_hdr[1]),
    .egr1_ready(egr_ready[1]),
    .req2_valid(req_valid[2]),
    .req2_hdr(req_hdr[2]),
    .req2_ready(req_ready[2]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_hdr(cpl_hdr[2]),
    .cpl2_ready(cpl_ready[2]),
    .egr2_valid(egr_valid[2]),
    .egr2_hdr(egr_hdr[2]),
    .egr2_ready(egr_ready[2]),
    .req3_valid(req_valid[3]),
    .req3_hdr(req_hdr[3]),
    .req3_ready(req_ready[3]),
    .cpl3_valid(cpl_valid[3]),
    .cpl3_hdr(cpl_hdr[3]),
    .cpl3_ready(cpl_ready[3]),
    .egr3_valid(egr_valid[3]),
    .egr3_hdr(egr_hdr[3]),
    .egr3_ready(egr_ready[3]),
    .link_up(link_up),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ctu_reference_model model;
  ctu_fabric fabric;
  ctu_random random;

  // clocks

  initial begin
    clk_period = 0.943;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // pclk runs at an odd phase to clk
  initial begin
    pclk = 1'b0;
    #3.217;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // stream engine: samples at the rising edge, drives at the falling edge

  int cycle;
  logic [3:0] drive_req_valid;
  logic [3:0] drive_cpl_valid;
  logic [3:0] drive_egr_ready;
  header_t drive_req_hdr [4];
  header_t drive_cpl_hdr [4];

  ctu_request request_queue [4][$];
  bit presenting_request [4];
  ctu_request presented_request [4];
  bit presenting_completion [4];
  ctu_completion presented_completion [4];

  int egress_mode [4];
  int egress_percent [4];
  bit egress_waiting [4];
  int egress_first [4];
  header_t egress_held [4];
  int egress_transfers [4];
  int accepted_requests [4];
  int accepted_completions [4];

  bit traffic_on [4];
  int traffic_weight [4][4];
  int request_gap [4];

  realtime last_rise;
  realtime last_fall;
  int trace_from = -1;
  int trace_to = -1;
  bit measure_lookup;
  int lookup_max [4];
  int lookup_samples [4];

  realtime core_reset_at;
  realtime apb_reset_at;
  int core_reset_edges;

  function automatic void refill(int port);
    int pick;
    int total;
    int kind;
    if (!traffic_on[port] || request_queue[port].size() >= 2)
      return;
    total = traffic_weight[port][0] + traffic_weight[port][1] + traffic_weight[port][2] + traffic_weight[port][3];
    pick = random.range(0, total - 1);
    kind = 0;
    while (pick >= traffic_weight[port][kind]) begin
      pick -= traffic_weight[port][kind];
      kind++;
    end
    request_queue[port].push_back(model.make_request(port, kind));
  endfunction

  function automatic void check_reset_outputs();
    if (rst_n !== 1'b1) begin
      // the first edges after an asynchronous assertion still show the old registers
      if (core_reset_edges >= 3) begin
        if (req_ready !== 4'd0 || cpl_ready !== 4'd0)
          model.fail($sformatf("ready high while rst_n is asserted (req %b, cpl %b)", req_ready, cpl_ready));
        if (egr_valid !== 4'd0)
          model.fail($sformatf("egress valid while rst_n is asserted (%b)", egr_valid));
      end
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (presetn !== 1'b1 && $realtime - apb_reset_at > 2.0 * PCLK_PERIOD) begin
      if (req_ready !== 4'd0 || cpl_ready !== 4'd0)
        model.fail($sformatf("ready high while presetn is asserted (req %b, cpl %b)", req_ready, cpl_ready));
    end
  endfunction

  always @(posedge clk) begin : engine
    ctu_request issued;
    int latency;
    cycle++;
    model.cycle = cycle;
    if (cycle > 1 && $realtime - last_rise > 1.5 * clk_period)
      model.fail($sformatf("the simulator lost a rising edge of clk before %0.3f ns", $realtime));
    last_rise = $realtime;
    check_reset_outputs();
    if (cycle >= trace_from && cycle <= trace_to)
      for (int p = 0; p < 4; p++)
        $display("trace %0d %0.3f port %0d: req %b%b %0d, cpl %b%b %0d, egr %b%b %h", cycle, $realtime, p, req_valid[p], req_ready[p],
                 req_hdr[p][31:0], cpl_valid[p], cpl_ready[p], cpl_hdr[p][30:0], egr_valid[p], egr_ready[p],
                 egr_hdr[p]);

    for (int p = 0; p < 4; p++) begin
      // outputs are judged only outside a core reset
      if (rst_n !== 1'b1) begin
        egress_waiting[p] = 0;
      end else if (egr_valid[p] === 1'b1) begin
        if (!egress_waiting[p]) begin
          egress_waiting[p] = 1;
          egress_first[p] = cycle;
          egress_held[p] = egr_hdr[p];
        end else if (egr_hdr[p] !== egress_held[p]) begin
          model.fail($sformatf("egr%0d header changed before its transfer\n  was %h\n  now %h", p,
                               egress_held[p], egr_hdr[p]));
          egress_held[p] = egr_hdr[p];
        end
        if (egr_ready[p] === 1'b1) begin
          issued = model.egress(p, egr_hdr[p], egress_first[p], latency);
          if (issued != null)
            fabric.issued(issued);
          if (latency >= 0 && measure_lookup) begin
            int bank;
            bank = int'(model.last_restored.header[41:40]);
            lookup_samples[bank]++;
            if (latency > lookup_max[bank])
              lookup_max[bank] = latency;
            $display("lookup latency port %0d bank %0d: %0d cycles", p, bank, latency);
          end
          egress_waiting[p] = 0;
          egress_transfers[p]++;
        end
      end else begin
        if (egress_waiting[p] && rst_n === 1'b1)
          model.fail($sformatf("egr%0d valid fell before its transfer", p));
        egress_waiting[p] = 0;
      end

      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
        model.request_accepted(p, req_hdr[p]);
        presenting_request[p] = 0;
        accepted_requests[p]++;
      end

      if (cpl_valid[p] === 1'b1 && cpl_ready[p] === 1'b1) begin
        model.completion_accepted(p, cpl_hdr[p]);
        presenting_completion[p] = 0;
        accepted_completions[p]++;
      end
    end

    fabric.tick();

    for (int p = 0; p < 4; p++) begin
      if (!presenting_request[p]) begin
        refill(p);
        if (request_queue[p].size() > 0 && (request_gap[p] == 0 || !random.chance(request_gap[p]))) begin
          presented_request[p] = request_queue[p].pop_front();
          presenting_request[p] = 1;
        end
      end
      drive_req_valid[p] = presenting_request[p];
      if (presenting_request[p])
        drive_req_hdr[p] = presented_request[p].header;

      if (!presenting_completion[p] && fabric.ready[p].size() > 0) begin
        presented_completion[p] = fabric.ready[p].pop_front();
        presenting_completion[p] = 1;
      end
      drive_cpl_valid[p] = presenting_completion[p];
      if (presenting_completion[p])
        drive_cpl_hdr[p] = presented_completion[p].header;

      case (egress_mode[p])
        0: drive_egr_ready[p] = 1'b1;
        1: drive_egr_ready[p] = random.chance(egress_percent[p]);
        default: drive_egr_ready[p] = 1'b0;
      endcase
    end

    if (model.errors >= 20) begin
      $display("BENCH FAIL: stopping after %0d errors", model.errors);
      model.summary();
      $finish;
    end
  end

  always @(negedge clk) begin
    if (cycle > 1 && $realtime - last_fall > 1.5 * clk_period)
      model.fail($sformatf("the simulator lost a falling edge of clk before %0.3f ns", $realtime));
    last_fall = $realtime;
    req_valid = drive_req_valid;
    cpl_valid = drive_cpl_valid;
    egr_ready = drive_egr_ready;
    for (int p = 0; p < 4; p++) begin
      req_hdr[p] = drive_req_hdr[p];
      cpl_hdr[p] = drive_cpl_hdr[p];
    end
  end

  // a core reset also clears the senders
  function automatic void abort_streams();
    for (int p = 0; p < 4; p++) begin
      presenting_request[p] = 0;
      presenting_completion[p] = 0;
      request_queue[p].delete();
    end
    drive_req_valid = 4'd0;
    drive_cpl_valid = 4'd0;
    req_valid = 4'd0;
    cpl_valid = 4'd0;
  endfunction

  // APB engine: samples at the rising edge of pclk, drives at the falling edge

  apb_operation apb_queue[$];
  apb_operation apb_current;
  int apb_phase;
  int apb_reset_edges;
  int apb_released_edges;
  int pclk_cycle;
  logic drive_psel;
  logic drive_penable;
  logic drive_pwrite;
  logic [11:0] drive_paddr;
  logic [31:0] drive_pwdata;

  always @(posedge pclk) begin : apb_engine
    bit early;
    pclk_cycle++;
    if (presetn !== 1'b1) begin
      if (apb_reset_edges >= 3 && apb_pready !== 1'b0)
        model.fail("apb_pready high while presetn is asserted");
      apb_reset_edges++;
      apb_released_edges = 0;
      if (apb_current != null) begin
        apb_current.aborted = 1;
        apb_current.done = 1;
        apb_current = null;
      end
      apb_phase = 0;
      drive_psel = 1'b0;
      drive_penable = 1'b0;
    end else begin
      apb_reset_edges = 0;
      early = apb_released_edges < 3;
      if (early) begin
        apb_released_edges++;
        if (apb_pready !== 1'b0)
          model.fail($sformatf("apb_pready high in pclk cycle %0d after the release of presetn", apb_released_edges));
      end
      if (apb_phase == 1) begin
        apb_phase = 2;
        drive_penable = 1'b1;
      end else if (apb_phase == 2) begin
        if (apb_pready === 1'b1) begin
          if (!apb_current.write)
            apb_current.data = apb_prdata;
          apb_current.error = apb_pslverr;
          apb_current.done = 1;
          if (apb_current.wait_states > 0)
            $display("APB access to %03h completed after %0d wait states", apb_current.address,
                     apb_current.wait_states);
          apb_current = null;
          apb_phase = 0;
          drive_psel = 1'b0;
          drive_penable = 1'b0;
        end else begin
          apb_current.wait_states++;
          if (!early)
            model.fail($sformatf("APB access to %03h took a wait state", apb_current.address));
          if (apb_current.wait_states > 32) begin
            apb_current.aborted = 1;
            apb_current.done = 1;
            apb_current = null;
            apb_phase = 0;
            drive_psel = 1'b0;
            drive_penable = 1'b0;
          end
        end
      end
      if (apb_phase == 0 && apb_queue.size() > 0) begin
        apb_current = apb_queue.pop_front();
        drive_psel = 1'b1;
        drive_penable = 1'b0;
        drive_pwrite = apb_current.write;
        drive_paddr = apb_current.address;
        drive_pwdata = apb_current.write ? apb_current.data : 32'(random.next());
        apb_phase = 1;
      end
    end
  end

  always @(negedge pclk) begin
    apb_psel <= drive_psel;
    apb_penable <= drive_penable;
    apb_pwrite <= drive_pwrite;
    apb_paddr <= drive_paddr;
    apb_pwdata <= drive_pwdata;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit error);
    apb_operation operation = new();
    operation.write = write;
    operation.address = address;
    operation.data = data;
    apb_queue.push_back(operation);
    while (!operation.done)
      @(posedge pclk);
    if (operation.aborted)
      model.fail($sformatf("APB access to %03h did not complete", address));
    result = operation.data;
    error = operation.error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit error;
    apb_access(1, address, data, result, error);
    if (error)
      model.fail($sformatf("APB write to %03h answered with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'd0, data, error);
    if (error)
      model.fail($sformatf("APB read of %03h answered with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      model.fail($sformatf("%s: register %03h reads %h, expected %h", what, address, data, value));
  endtask

  // helpers

  logic [3:0] ctrl_value;
  int timeout_value;
  int expected_corrected;
  int expected_uncorrectable;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // a point between clock edges, for asynchronous inputs
  task automatic off_edge(input real fraction);
    @(posedge clk);
    #(clk_period * fraction);
  endtask

  function automatic ctu_request send(input int port, input int kind, input answer_t answer = ANSWER_NORMAL);
    ctu_request request = model.make_request(port, kind);
    request.answer = answer;
    request_queue[port].push_back(request);
    return request;
  endfunction

  function automatic void traffic(input int port, input int posted, input int ordered, input int uio_read,
                                  input int uio_write);
    traffic_weight[port][0] = posted;
    traffic_weight[port][1] = ordered;
    traffic_weight[port][2] = uio_read;
    traffic_weight[port][3] = uio_write;
    traffic_on[port] = 1;
  endfunction

  function automatic void traffic_stop();
    for (int p = 0; p < 4; p++)
      traffic_on[p] = 0;
  endfunction

  function automatic ctu_completion inject(input int port, input logic [13:0] tag);
    ctu_completion completion;
    int length = random.range(0, 31);
    completion = model.make_completion(port, tag, null, length, random.range(0, 4095), random.chance(20) ? 1 : 0);
    fabric.ready[port].push_back(completion);
    return completion;
  endfunction

  task automatic wait_state(input ctu_request request, input request_state_t state, input int limit,
                            input string what);
    int start = cycle;
    while (request.state < state) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("%s: %s still %s after %0d cycles", what, request.describe(),
                             request.state.name(), limit));
        return;
      end
    end
  endtask

  task automatic wait_ended(input ctu_request request, input end_kind_t kind, input int limit, input string what);
    wait_state(request, REQUEST_ENDED, limit, what);
    if (request.state == REQUEST_ENDED && kind != END_NONE && request.end_kind != kind)
      model.fail($sformatf("%s: %s ended by %s in cycle %0d, expected %s (accepted in cycle %0d, issued in %0d)",
                           what, request.describe(), request.end_kind.name(), request.end_cycle, kind.name(),
                           request.accept_cycle, request.issue_cycle));
  endtask

  function automatic bit streams_idle();
    for (int p = 0; p < 4; p++) begin
      if (request_queue[p].size() > 0 || presenting_request[p] || presenting_completion[p] || egr_valid[p] === 1'b1)
        return 0;
    end
    return fabric.idle();
  endfunction

  task automatic drain(input int limit, input string what);
    int start = cycle;
    int quiet = 0;
    traffic_stop();
    while (quiet < 40) begin
      @(posedge clk);
      if (streams_idle() && model.live_count(-1, 0) == 0)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        model.fail($sformatf("%s: not drained after %0d cycles (%0d requests live, %0d held by the fabric)", what,
                             limit, model.live_count(-1, 1), fabric.held.size()));
        model.final_check();
        return;
      end
    end
  endtask

  task automatic config_settle();
    #(CONFIG_DELAY);
    cycles(8);
  endtask

  task automatic set_ctrl(input logic [3:0] enable);
    logic [3:0] previous = ctrl_value;
    for (int p = 0; p < 4; p++) begin
      if (!enable[p] && previous[p])
        model.fence_begin(p, PORT_UNSURE);
      if (enable[p] && !previous[p])
        model.fence_set(p, PORT_UNSURE);
    end
    ctrl_value = enable;
    apb_write(ADDRESS_CTRL, {28'd0, enable});
    config_settle();
    for (int p = 0; p < 4; p++) begin
      if (!enable[p])
        model.fence_set(p, PORT_FENCED);
    end
    for (int p = 0; p < 4; p++) begin
      if (enable[p] && !previous[p] && link_up[p])
        wait_unfenced(p, "port enabled again");
    end
  endtask

  task automatic set_timeout(input int period);
    if (period != 0 && (timeout_value == 0 || period < timeout_value))
      model.timeout_period = period;
    timeout_value = period;
    apb_write(ADDRESS_TIMEOUT, period);
    config_settle();
    model.timeout_period = period;
  endtask

  task automatic arm_injection(input int kind, input int bank);
    apb_write(ADDRESS_ECC_INJECT, (bank << 4) | kind);
    config_settle();
  endtask

  task automatic wait_fenced(input int port, input int limit, input string what);
    logic [31:0] status;
    int start = pclk_cycle;
    do begin
      apb_read(ADDRESS_STATUS, status);
      if (pclk_cycle - start > limit) begin
        model.fail($sformatf("%s: STATUS never showed port %0d fenced (%h)", what, port, status));
        return;
      end
    end while (status[4 + port] !== 1'b1);
  endtask

  task automatic wait_unfenced(input int port, input string what);
    logic [31:0] status;
    int start = pclk_cycle;
    do begin
      apb_read(ADDRESS_STATUS, status);
      if (pclk_cycle - start > 400) begin
        model.fail($sformatf("%s: port %0d still fenced after 400 pclk periods (STATUS %h, %0d requests live)",
                             what, port, status, model.live_count(port, 1)));
        return;
      end
    end while (status[4 + port] !== 1'b0 || status[0] !== 1'b1);
    model.fence_end(port);
  endtask

  task automatic link_down(input int port);
    off_edge(0.31);
    link_up[port] = 1'b0;
    model.fence_begin(port, PORT_UNSURE);
    model.link_fell(port);
    cycles(10);
    model.fence_set(port, PORT_FENCED);
  endtask

  task automatic link_restore(input int port);
    off_edge(0.59);
    link_up[port] = 1'b1;
    model.fence_set(port, PORT_UNSURE);
    wait_unfenced(port, "link restored");
  endtask

  // readys must stay low for a while and rise within 16 pclk periods of the later release
  task automatic wait_readys(input realtime released, input string what);
    int low_cycles = 0;
    while (!(cpl_ready === 4'hF && req_ready !== 4'd0)) begin
      @(posedge clk);
      low_cycles++;
      if ($realtime - released > 16.0 * PCLK_PERIOD + 2.0 * clk_period) begin
        model.fail($sformatf("%s: readys (req %b, cpl %b) not up 16 pclk periods after the release", what,
                             req_ready, cpl_ready));
        return;
      end
    end
    if ($realtime - released < 2.0 * clk_period)
      model.fail($sformatf("%s: readys rose %0.3f ns after the release, before any configuration could arrive",
                           what, $realtime - released));
    $display("%s: readys up %0.1f ns after the release", what, $realtime - released);
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_at = $realtime;
    abort_streams();
    drive_egr_ready = 4'd0;
    egr_ready = 4'd0;
    model.core_reset(presetn !== 1'b1);
    fabric.forget_all();
    expected_corrected = 0;
    expected_uncorrectable = 0;
  endtask

  // after a core reset the configuration that APB holds is applied again
  function automatic void fences_from_configuration();
    for (int p = 0; p < 4; p++) begin
      if (ctrl_value[p] && link_up[p])
        model.fence_end(p);
      else
        model.fence_begin(p, PORT_FENCED);
    end
  endfunction

  // every variable gets its value here, since gate-level runs start them random
  function automatic void initialize();
    cycle = 0;
    pclk_cycle = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    link_up = 4'hF;
    scan_en = 1'b0;
    scan_in = 24'd0;
    req_valid = 4'd0;
    cpl_valid = 4'd0;
    egr_ready = 4'hF;
    drive_req_valid = 4'd0;
    drive_cpl_valid = 4'd0;
    drive_egr_ready = 4'hF;
    for (int p = 0; p < 4; p++) begin
      req_hdr[p] = '0;
      cpl_hdr[p] = '0;
      drive_req_hdr[p] = '0;
      drive_cpl_hdr[p] = '0;
      presenting_request[p] = 0;
      presenting_completion[p] = 0;
      presented_request[p] = null;
      presented_completion[p] = null;
      egress_mode[p] = 0;
      egress_percent[p] = 100;
      egress_waiting[p] = 0;
      egress_first[p] = 0;
      egress_held[p] = '0;
      egress_transfers[p] = 0;
      accepted_requests[p] = 0;
      accepted_completions[p] = 0;
      traffic_on[p] = 0;
      request_gap[p] = 0;
      lookup_max[p] = 0;
      lookup_samples[p] = 0;
      for (int k = 0; k < 4; k++)
        traffic_weight[p][k] = 1;
    end
    last_rise = 0.0;
    last_fall = 0.0;
    measure_lookup = 0;
    core_reset_at = 0.0;
    apb_reset_at = 0.0;
    core_reset_edges = 0;
    apb_current = null;
    apb_phase = 0;
    apb_reset_edges = 0;
    apb_released_edges = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    drive_psel = 1'b0;
    drive_penable = 1'b0;
    drive_pwrite = 1'b0;
    drive_paddr = 12'd0;
    drive_pwdata = 32'd0;
    ctrl_value = 4'hF;
    timeout_value = 0;
    expected_corrected = 0;
    expected_uncorrectable = 0;
  endfunction

  task automatic power_on_reset();
    realtime released;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_reset_at = 0.0;
    core_reset_at = 0.0;
    #(RESET_LENGTH + 4.1);
    presetn = 1'b1;
    #1.3;
    rst_n = 1'b1;
    released = $realtime;
    wait_readys(released, "power-on reset");
  endtask

  task automatic check_counters(input string what);
    model.settle_completions();
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_UNEXPECTED, model.count_dropped_completions & 32'hFFFF, {what, ": UNEXPECTED"});
    apb_expect(ADDRESS_ECC_CORRECTED, expected_corrected, {what, ": ECC_CORRECTED"});
    apb_expect(ADDRESS_ECC_UNCORRECTABLE, expected_uncorrectable, {what, ": ECC_UNCORRECTABLE"});
  endtask

  // unlisted addresses answer pslverr and read zero, ECC_INJECT reads zero
  task automatic check_register_map(input string what);
    logic [11:0] unlisted [6] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h808, 12'hFFC};
    logic [31:0] data;
    bit error;
    foreach (unlisted[i]) begin
      apb_access(0, unlisted[i], 32'd0, data, error);
      if (!error || data !== 32'd0)
        model.fail($sformatf("%s: read of unlisted address %03h gave pslverr %0d, data %h", what, unlisted[i], error,
                             data));
    end
    apb_expect(ADDRESS_ECC_INJECT, 32'd0, {what, ": ECC_INJECT reads zero"});
  endtask

  // tests

  task automatic test_workload();
    int window = 3000;
    int start_total;
    int stop_total;
    measure_latency();
    fabric.delay_low = 4;
    fabric.delay_high = 16;
    for (int p = 0; p < 4; p++)
      traffic(p, 35, 15, 35, 15);
    cycles(1500);

    // posted writes and UIO reads can go to any bank
    for (int p = 0; p < 4; p++)
      traffic(p, 50, 0, 50, 0);
    cycles(400);
    start_total = egress_transfers[0] + egress_transfers[1] + egress_transfers[2] + egress_transfers[3];
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    cycles(window);
    stop_total = egress_transfers[0] + egress_transfers[1] + egress_transfers[2] + egress_transfers[3];
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE headers_per_cycle %0.4f", real'(stop_total - start_total) / real'(window));
    drain(4000, "workload");
    check_counters("workload");
  endtask

  task automatic measure_latency();
    ctu_request request;
    measure_lookup = 1;
    for (int b = 0; b < 4; b++) begin
      request = send(0, KIND_ORDERED, ANSWER_HOLD);
      wait_state(request, REQUEST_ISSUED, 100, "lookup latency");
      cycles(20);
      fabric.release_held(request, 0);
      wait_ended(request, END_COMPLETION, 100, "lookup latency");
      cycles(10);
    end
    for (int p = 1; p < 4; p++) begin
      request = send(p, KIND_UIO_READ, ANSWER_HOLD);
      wait_state(request, REQUEST_ISSUED, 100, "lookup latency");
      cycles(20);
      fabric.release_held(request, 0);
      wait_ended(request, END_COMPLETION, 100, "lookup latency");
      cycles(10);
    end
    measure_lookup = 0;
    for (int b = 0; b < 4; b++) begin
      if (lookup_samples[b] == 0)
        model.fail($sformatf("no lookup latency measured at bank %0d", b));
      $display("FIGURE lookup_cycles_bank%0d %0d", b, lookup_max[b]);
      if (lookup_max[b] > 7)
        model.fail($sformatf("uncontended lookup latency at bank %0d is %0d cycles, above 7", b, lookup_max[b]));
    end
  endtask

  task automatic test_ordering();
    ctu_request write;
    ctu_request request;
    ctu_request reads[$];
    ctu_request posted[$];
    int base;
    int start_cycle;
    int stop_cycle;
    int during;
    real rate;

    // mixed traffic, completions out of order
    fabric.delay_low = 2;
    fabric.delay_high = 40;
    for (int p = 0; p < 4; p++) begin
      traffic(p, 30, 25, 25, 20);
      request_gap[p] = 20;
    end
    cycles(2500);
    drain(4000, "mixed traffic");
    for (int p = 0; p < 4; p++)
      request_gap[p] = 0;

    // two posted writes then one ordered read, repeated, on port 0
    fabric.delay_low = 4;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int i = 0; i < 160; i++) begin
      void'(send(0, KIND_POSTED));
      void'(send(0, KIND_POSTED));
      request = send(0, KIND_ORDERED);
      request.carries_data = 1;
    end
    base = model.count_left[0];
    while (model.count_left[0] < base + 60)
      @(posedge clk);
    start_cycle = cycle;
    while (model.count_left[0] < base + 260 && cycle - start_cycle < 2000)
      @(posedge clk);
    stop_cycle = cycle;
    rate = 200.0 / real'(stop_cycle - start_cycle);
    $display("FIGURE posted_rate_n2 %0.4f", rate);
    if (rate < 0.47)
      model.fail($sformatf("port 0 carried %0.3f posted writes a cycle with two posted writes per ordered read, below 0.47",
                           rate));
    drain(3000, "posted rate");
    fabric.split_percent = 20;
    fabric.error_percent = 3;

    // posted writes wait for a UIO write whose completion is late, UIO reads pass them
    write = send(1, KIND_UIO_WRITE, ANSWER_HOLD);
    for (int i = 0; i < 16; i++)
      void'(send(1, KIND_POSTED));
    void'(send(1, KIND_ORDERED));
    void'(send(1, KIND_ORDERED));
    reads.delete();
    for (int i = 0; i < 4; i++)
      reads.push_back(send(1, KIND_UIO_READ));
    foreach (reads[i])
      wait_state(reads[i], REQUEST_ISSUED, 200, "UIO read behind waiting posted writes");
    cycles(150);
    fabric.release_held(write, 1);
    drain(2000, "late UIO write completion");

    // a completion burst beside posted writes on port 2
    write = send(2, KIND_UIO_WRITE, ANSWER_HOLD);
    for (int i = 0; i < 48; i++)
      posted.push_back(send(2, KIND_POSTED));
    reads.delete();
    for (int i = 0; i < 48; i++) begin
      reads.push_back(send(2, KIND_UIO_READ, ANSWER_HOLD));
      reads[i].carries_data = 0;
    end
    foreach (reads[i])
      wait_state(reads[i], REQUEST_ISSUED, 600, "completion burst");
    cycles(20);
    base = model.count_left[2];
    fabric.release_held(write, 0);
    foreach (reads[i])
      fabric.release_held(reads[i], 0);
    foreach (reads[i])
      wait_ended(reads[i], END_COMPLETION, 600, "completion burst");
    during = model.count_left[2] - base;
    $display("completion burst: %0d of 48 posted writes left during 48 completions", during);
    if (during < 12)
      model.fail($sformatf("only %0d of 48 posted writes left beside a burst of 48 completions", during));
    drain(2000, "completion burst");

    // an ordered request that waits for its ring slot while a later posted write leaves
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int round = 0; round < 2; round++) begin
      int port = 3 - round;
      ctu_request ring_holders[$];
      ctu_request waiting;
      ctu_request later;
      for (int i = 0; i < 256; i++)
        ring_holders.push_back(send(port, KIND_ORDERED, ANSWER_HOLD));
      foreach (ring_holders[i])
        wait_state(ring_holders[i], REQUEST_ISSUED, 800, "ring filled");
      cycles(10);
      waiting = send(port, KIND_ORDERED);
      wait_state(waiting, REQUEST_PENDING, 100, "ordered request behind a full ring");
      cycles(4 * round);
      later = send(port, KIND_POSTED);
      wait_ended(later, END_LEFT, 200, "posted write accepted after an ordered request that waits for its slot");
      cycles(10 * round);
      if (waiting.state != REQUEST_PENDING)
        model.fail($sformatf("%s left while its ring slot was held", waiting.describe()));
      fabric.release_held(ring_holders[0], 2);
      wait_ended(waiting, END_COMPLETION, 300, "ordered request once its ring slot is free");
      fabric.release_all(2, 20);
      drain(2000, "ordered request behind a full ring");
    end
    fabric.split_percent = 20;
    fabric.error_percent = 3;
  endtask

  task automatic test_linkdown();
    int others [4];
    int accepted_before;
    logic [31:0] status;
    fabric.delay_low = 4;
    fabric.delay_high = 40;
    for (int p = 0; p < 4; p++)
      traffic(p, 30, 25, 25, 20);
    cycles(300);
    for (int p = 0; p < 4; p++) begin
      // outstanding ordered requests across the wrap of the ring
      traffic_on[p] = 0;
      while (request_queue[p].size() > 0 || presenting_request[p] || model.pending_ordered(p) > 0)
        @(posedge clk);
      repeat ((254 - model.ring[p] + 256) % 256)
        void'(send(p, KIND_ORDERED));
      for (int i = 0; i < 4; i++)
        void'(send(p, KIND_ORDERED, ANSWER_NEVER));

      // and UIO requests that only containment can end
      for (int i = 0; i < 4; i++)
        void'(send(p, KIND_UIO_READ, ANSWER_NEVER));
      void'(send(p, KIND_UIO_WRITE, ANSWER_NEVER));
      void'(send(p, KIND_UIO_WRITE, ANSWER_NEVER));
      while (request_queue[p].size() > 0)
        @(posedge clk);
      traffic(p, 30, 25, 25, 20);
      cycles(80);
      for (int q = 0; q < 4; q++)
        others[q] = egress_transfers[q];
      link_down(p);

      // completions for outstanding tags still complete for a while
      cycles(30);
      fabric.enabled[p] = 0;
      fabric.forget_port(p);
      accepted_before = accepted_requests[p];
      cycles(200);
      if (accepted_requests[p] - accepted_before < 20)
        model.fail($sformatf("req%0d accepted only %0d requests in 200 cycles while fenced", p,
                             accepted_requests[p] - accepted_before));
      apb_read(ADDRESS_STATUS, status);
      if (status[4 + p] !== 1'b1)
        model.fail($sformatf("STATUS %h does not show port %0d fenced while its link is down", status, p));
      traffic_on[p] = 0;
      begin
        int start = cycle;
        while ((request_queue[p].size() > 0 || presenting_request[p] || model.live_count(p, 0) > 0) &&
               cycle - start < 2000)
          @(posedge clk);
        if (model.live_count(p, 0) > 0)
          model.fail($sformatf("containment of port %0d left %0d requests without an end", p,
                               model.live_count(p, 0)));
      end
      for (int q = 0; q < 4; q++) begin
        if (q != p && egress_transfers[q] - others[q] < 100)
          model.fail($sformatf("egr%0d carried only %0d headers while port %0d was fenced", q,
                               egress_transfers[q] - others[q], p));
      end
      cycles(20);
      link_restore(p);
      fabric.enabled[p] = 1;
      traffic(p, 30, 25, 25, 20);
      cycles(300);
    end
    drain(4000, "link down");

    // every bank nearly full of UIO tags, then one port fenced
    begin
      ctu_request full[$];
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < (p == 1 ? 400 : 200); i++)
          full.push_back(send(p, KIND_UIO_READ, ANSWER_HOLD));
      end
      foreach (full[i])
        wait_state(full[i], REQUEST_ISSUED, 1500, "1000 UIO requests outstanding at once");
      for (int q = 1; q < 4; q++) begin
        link_down(q);
        foreach (full[i]) begin
          if (full[i].port == q)
            wait_ended(full[i], END_ERROR, 1500, "UIO tags swept from a full unit");
        end
        fabric.forget_port(q);
        foreach (full[i]) begin
          if ((full[i].port > q || full[i].port == 0) && full[i].state != REQUEST_ISSUED)
            model.fail($sformatf("%s of an open port ended while port %0d was swept", full[i].describe(), q));
        end
      end
      fabric.release_all(1, 30);
      drain(3000, "full unit");
      for (int q = 1; q < 4; q++)
        link_restore(q);
    end

    // a UIO write still in stage 1 when the link falls never reports, yet later posted writes must leave
    for (int round = 0; round < 4; round++) begin
      int port = round;
      ctu_request write;
      ctu_request after[$];
      egress_mode[port] = 2;
      for (int i = 0; i < 12; i++)
        void'(send(port, KIND_POSTED));
      write = send(port, KIND_UIO_WRITE);
      void'(send(port, KIND_POSTED));
      wait_state(write, REQUEST_PENDING, 200, "UIO write held in stage 1");
      cycles(4 + round);
      link_down(port);
      egress_mode[port] = 0;
      wait_ended(write, END_ERROR, 500, "UIO write held in stage 1 at a link-down");
      if (write.issue_cycle >= 0)
        model.fail($sformatf("%s was issued in cycle %0d, so it was not held in stage 1 by the full egress FIFO",
                             write.describe(), write.issue_cycle));
      fabric.forget_port(port);
      begin
        int start = cycle;
        while ((request_queue[port].size() > 0 || presenting_request[port] || model.live_count(port, 0) > 0) &&
               cycle - start < 1000)
          @(posedge clk);
      end
      link_restore(port);
      for (int i = 0; i < 6; i++)
        after.push_back(send(port, KIND_POSTED));
      after.push_back(send(port, KIND_ORDERED));
      after.push_back(send(port, KIND_UIO_WRITE));
      for (int i = 0; i < 6; i++)
        after.push_back(send(port, KIND_POSTED));
      foreach (after[i])
        wait_ended(after[i], after[i].kind == KIND_POSTED ? END_LEFT : END_COMPLETION, 600,
                   $sformatf("port %0d after a fence that consumed a UIO write in stage 1", port));
      drain(2000, "UIO write consumed in stage 1");
    end
    check_counters("link down");
  endtask

  task automatic test_timeout();
    int period = 120;
    int queueing = 700;
    ctu_request never[$];
    ctu_request race[$];
    ctu_request takers[$];
    ctu_request partial;
    ctu_request prompt;
    ctu_request held[$];
    int base;
    int won = 0;
    logic [31:0] sweep_base;
    int sweep_counted;
    fabric.delay_low = 4;
    fabric.delay_high = 16;
    set_timeout(period);
    for (int p = 0; p < 4; p++)
      traffic(p, 30, 30, 30, 10);
    cycles(random.range(20, 80));
    traffic_stop();

    // requests left unanswered
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++)
        never.push_back(send(p, KIND_ORDERED, ANSWER_NEVER));
      for (int i = 0; i < 4; i++) begin
        never.push_back(send(p, KIND_UIO_READ, ANSWER_NEVER));
        never.push_back(send(p, KIND_UIO_WRITE, ANSWER_NEVER));
      end
    end
    partial = send(3, KIND_UIO_READ, ANSWER_HOLD);
    partial.header[105:96] = 10'd8;
    partial.carries_data = 1;
    prompt = send(1, KIND_ORDERED, ANSWER_HOLD);
    for (int p = 0; p < 4; p++)
      traffic(p, 50, 0, 50, 0);
    for (int p = 0; p < 4; p++)
      request_gap[p] = 70;
    wait_state(partial, REQUEST_ISSUED, 200, "partial read");
    fabric.schedule(3, model.make_completion(3, partial.tag, partial, 2, 32, 0), cycle + 2);
    fabric.forget_request(partial);
    wait_state(prompt, REQUEST_ISSUED, 200, "answer within the period");
    fabric.release_held(prompt, prompt.issue_cycle + period + period / 2 - cycle);
    foreach (never[i])
      wait_ended(never[i], END_ERROR, 3 * period + queueing + 200, "unanswered request");
    wait_ended(partial, END_ERROR, 3 * period + queueing, "partial read with a missing completion");
    wait_ended(prompt, END_COMPLETION, 3 * period, "answer within the period");
    never.push_back(partial);
    foreach (never[i]) begin
      if (never[i].end_cycle - never[i].issue_cycle > 3 * period + queueing)
        model.fail($sformatf("%s timed out %0d cycles after its issue, above three periods and queueing",
                             never[i].describe(), never[i].end_cycle - never[i].issue_cycle));
    end
    drain(3000, "timeouts");
    for (int p = 0; p < 4; p++)
      request_gap[p] = 0;

    // UIO tags of every bank time out, twice over
    for (int round = 0; round < 2; round++) begin
      ctu_request mass[$];
      for (int i = 0; i < 800 - 200 * round; i++) begin
        mass.push_back(send(i % 4, KIND_UIO_READ, ANSWER_NEVER));
        mass[i].carries_data = 0;
      end
      foreach (mass[i])
        wait_ended(mass[i], END_ERROR, 3 * period + 2 * queueing, "UIO tags of every bank");
      foreach (mass[i]) begin
        if (mass[i].end_cycle - mass[i].issue_cycle > 3 * period + 2 * queueing)
          model.fail($sformatf("%s timed out %0d cycles after its issue", mass[i].describe(),
                               mass[i].end_cycle - mass[i].issue_cycle));
      end
      drain(1000, "UIO tags of every bank");
    end

    // late completions racing queued timeouts, and new owners of the freed tags
    for (int i = 0; i < 48; i++) begin
      race.push_back(send(i % 4, KIND_UIO_READ, ANSWER_HOLD));
      race[i].carries_data = 0;
    end
    foreach (race[i])
      wait_state(race[i], REQUEST_ISSUED, 200, "timeout race");
    base = model.count_generated;
    while (model.count_generated == base && cycle < race[0].issue_cycle + 3 * period + queueing)
      @(posedge clk);
    fabric.release_all(0, 2);
    for (int i = 0; i < 48; i++)
      takers.push_back(send(i % 4, KIND_UIO_READ));
    foreach (race[i])
      wait_ended(race[i], END_NONE, 3 * period + queueing, "timeout race");
    foreach (takers[i])
      wait_ended(takers[i], END_COMPLETION, 600, "new owner of a timed-out tag");
    foreach (race[i]) begin
      if (race[i].end_kind == END_COMPLETION)
        won++;
    end
    $display("timeout race: %0d late completions won, %0d timeouts won", won, 48 - won);
    drain(2000, "timeout race");

    // the late completion of a timed-out read is dropped at the tag's next owner on the same port
    for (int round = 0; round < 2; round++) begin
      int port = 1 + 2 * round;
      ctu_request first;
      ctu_request second = null;
      ctu_request others[$];
      ctu_completion late;
      first = send(port, KIND_UIO_READ, ANSWER_HOLD);
      wait_state(first, REQUEST_ISSUED, 200, "late completion after a timeout");
      fabric.forget_request(first);
      wait_ended(first, END_ERROR, 3 * period + queueing, "late completion after a timeout");
      for (int attempt = 0; attempt < 8 && second == null; attempt++) begin
        ctu_request taker = send(port, KIND_UIO_READ, ANSWER_HOLD);
        wait_state(taker, REQUEST_ISSUED, 200, "late completion after a timeout");
        if (taker.tag[10:0] == first.tag[10:0])
          second = taker;
        else
          others.push_back(taker);
      end
      if (second == null) begin
        model.fail($sformatf("no UIO read of port %0d took bank %0d index %0d again after its timeout", port,
                             first.tag[9:8], first.tag[7:0]));
      end else begin
        late = model.make_completion(port, first.tag, first, 1, 4, 0);
        fabric.schedule(port, late, cycle + 2);
        while (!late.restored && !late.dropped && cycle < second.issue_cycle + 200)
          @(posedge clk);
        cycles(20);
        $display("late completion %0d for %s on tag %h, port %0d: %s; %s on tag %h %s", late.serial,
                 first.describe(), first.tag, port, late.restored ? "restored" : "not restored", second.describe(),
                 second.tag, second.state.name());
        if (late.restored)
          model.fail($sformatf("late completion %0d of %s reached %s, the tag's next owner", late.serial,
                               first.describe(), second.describe()));
        fabric.release_held(second, 2);
        wait_ended(second, END_COMPLETION, 200, "new owner of a timed-out tag after the late completion");
      end
      foreach (others[i])
        fabric.release_held(others[i], 2);
      drain(1000, "late completion after a timeout");
    end
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout & 32'hFFFF, "TIMEOUTS");
    check_counters("timeout");

    // expiries reported while a fenced port's walk answers the same tags
    for (int round = 0; round < 12; round++) begin
      int port = 2;
      int offset = 2 * period - 16 + round * (period + 32) / 12;
      ctu_request batch[$];
      ctu_request after[$];
      int first_issue;
      for (int i = 0; i < 32; i++)
        batch.push_back(send(port, KIND_ORDERED, ANSWER_NEVER));
      foreach (batch[i])
        wait_state(batch[i], REQUEST_ISSUED, 300, "expiry against a fence");
      first_issue = batch[0].issue_cycle;
      while (cycle < first_issue + offset)
        @(posedge clk);
      $display("expiry against a fence: round %0d, ring issues %0d to %0d from cycle %0d, link down in cycle %0d", round,
               batch[0].issue_order, batch[31].issue_order, first_issue, cycle + 1);
      link_down(port);
      foreach (batch[i])
        wait_ended(batch[i], END_ERROR, 3 * period + queueing, "expiry against a fence");
      link_restore(port);
      for (int i = 0; i < 4; i++)
        after.push_back(send(port, KIND_ORDERED));
      foreach (after[i])
        wait_ended(after[i], END_COMPLETION, 300, "ring after expiries met a fence");
      drain(1000, "expiry against a fence");
    end
    begin
      ctu_request lap[$];
      for (int i = 0; i < 256; i++)
        lap.push_back(send(2, KIND_ORDERED));
      foreach (lap[i])
        wait_ended(lap[i], END_COMPLETION, 1500, "ring lap after expiries met a fence");
      drain(1000, "ring lap after expiries met a fence");
    end

    // every ordered tag of every bank times out, then again after it was freed
    #(CONFIG_DELAY + 20.0);
    apb_read(ADDRESS_TIMEOUTS, sweep_base);
    sweep_counted = model.count_generated_timeout;
    // a long period against short gaps, so an early expiry is not hidden by queueing
    set_timeout(64);
    for (int round = 0; round < 3; round++) begin
      ctu_request sweep[$];
      bit covered [4][256];
      int count = 0;
      for (int p = 0; p < 4; p++)
        request_gap[p] = 85;
      for (int i = 0; i < 256; i++) begin
        for (int p = 0; p < 4; p++)
          sweep.push_back(send(p, KIND_ORDERED, ANSWER_NEVER));
      end
      foreach (sweep[i])
        wait_ended(sweep[i], END_ERROR, 3 * 64 + queueing + 200, "every ordered tag times out");
      foreach (sweep[i]) begin
        if (sweep[i].end_cycle - sweep[i].issue_cycle > 3 * 64 + queueing)
          model.fail($sformatf("%s timed out %0d cycles after its issue, above three periods and queueing",
                               sweep[i].describe(), sweep[i].end_cycle - sweep[i].issue_cycle));
        if (sweep[i].tag[10] == 1'b0 && !covered[sweep[i].tag[9:8]][sweep[i].tag[7:0]]) begin
          covered[sweep[i].tag[9:8]][sweep[i].tag[7:0]] = 1;
          count++;
        end
      end
      if (count != 1024)
        model.fail($sformatf("ordered tag sweep round %0d reached %0d of the 1024 ordered tags", round, count));
      for (int p = 0; p < 4; p++)
        request_gap[p] = 0;
      drain(1000, "every ordered tag times out");
    end

    // every UIO tag of every bank times out, twice over
    set_timeout(160);
    for (int round = 0; round < 2; round++) begin
      ctu_request fill[$];
      bit covered [4][256];
      int highest [4] = '{0, 0, 0, 0};
      int count = 0;
      for (int i = 0; i < 4 * 256; i++) begin
        fill.push_back(send(i % 4, KIND_UIO_READ, ANSWER_NEVER));
        fill[i].carries_data = 0;
      end
      foreach (fill[i])
        wait_ended(fill[i], END_ERROR, 3 * 160 + 2 * queueing + 200, "every UIO tag times out");
      foreach (fill[i]) begin
        if (fill[i].end_cycle - fill[i].issue_cycle > 3 * 160 + 2 * queueing)
          model.fail($sformatf("%s timed out %0d cycles after its issue", fill[i].describe(),
                               fill[i].end_cycle - fill[i].issue_cycle));
        if (fill[i].tag[10] == 1'b1 && !covered[fill[i].tag[9:8]][fill[i].tag[7:0]]) begin
          covered[fill[i].tag[9:8]][fill[i].tag[7:0]] = 1;
          count++;
          if (fill[i].tag[7:0] > highest[fill[i].tag[9:8]])
            highest[fill[i].tag[9:8]] = fill[i].tag[7:0];
        end
      end
      $display("UIO tag sweep round %0d reached %0d UIO tags, highest index %0d %0d %0d %0d", round, count,
               highest[0], highest[1], highest[2], highest[3]);
      drain(1000, "every UIO tag times out");
    end
    #(CONFIG_DELAY + 20.0);
    // the fence rounds above leave the split between walk and timeout open, so the sweeps are counted alone
    apb_expect(ADDRESS_TIMEOUTS, (sweep_base + model.count_generated_timeout - sweep_counted) & 32'hFFFF,
               "TIMEOUTS after the tag sweeps");

    // period 0 turns timeouts off
    set_timeout(0);
    for (int p = 0; p < 4; p++)
      held.push_back(send(p, KIND_UIO_READ, ANSWER_HOLD));
    foreach (held[i])
      wait_state(held[i], REQUEST_ISSUED, 200, "timeouts off");
    cycles(3 * period + queueing);
    fabric.release_all(1, 4);
    foreach (held[i])
      wait_ended(held[i], END_COMPLETION, 200, "timeouts off");
    drain(1000, "timeouts off");

    // a fenced port whose egress is stopped keeps its expired ordered tags, which are reported once, so the
    // other ports' UIO tags in the same banks still time out
    begin
      ctu_request ring_full[$];
      ctu_request others[$];
      int timeout_period = 400;
      for (int i = (256 - model.ring[2]) % 256; i > 0; i--)
        others.push_back(send(2, KIND_ORDERED));
      foreach (others[i])
        wait_ended(others[i], END_COMPLETION, 1500, "port 2 ring aimed at slot 0");
      others.delete();
      set_timeout(timeout_period);
      for (int i = 0; i < 256; i++)
        ring_full.push_back(send(2, KIND_ORDERED, ANSWER_NEVER));
      foreach (ring_full[i])
        wait_state(ring_full[i], REQUEST_ISSUED, 600, "every ordered tag of port 2 outstanding");
      egress_mode[2] = 2;
      link_down(2);
      foreach (ring_full[i]) begin
        if (ring_full[i].state == REQUEST_ENDED && ring_full[i].end_kind != END_ERROR)
          model.fail($sformatf("%s ended by %s before its tag expired", ring_full[i].describe(),
                               ring_full[i].end_kind.name()));
      end
      for (int i = 0; i < 24; i++) begin
        others.push_back(send(i % 3 == 2 ? 3 : i % 3, KIND_UIO_READ, ANSWER_NEVER));
        others[i].carries_data = 0;
      end
      foreach (others[i])
        wait_ended(others[i], END_ERROR, 3 * timeout_period + queueing + 200, "UIO tags beside a stopped fenced port");
      foreach (others[i]) begin
        int waited = others[i].end_cycle - others[i].issue_cycle;
        if (others[i].state == REQUEST_ENDED && waited > 3 * timeout_period + queueing)
          model.fail($sformatf("%s timed out %0d cycles after its issue while egr2 was stopped, above three periods and queueing",
                               others[i].describe(), waited));
      end
      egress_mode[2] = 0;
      foreach (ring_full[i])
        wait_ended(ring_full[i], END_ERROR, 1500, "walk after egr2 started again");
      link_restore(2);
      set_timeout(0);
      drain(1000, "UIO tags beside a stopped fenced port");
    end
  endtask

  // the next ordered request of a port goes to this bank
  task automatic aim_ordered(input int port, input int bank);
    ctu_request request;
    while (model.ring[port] % 4 != bank) begin
      request = send(port, KIND_ORDERED);
      wait_ended(request, END_COMPLETION, 300, "aiming at a bank");
    end
  endtask

  task automatic fence_after_loss(input int port, input ctu_request target, input string what);
    ctu_request fenced_request;
    ctu_request fenced_write;
    logic [31:0] status;
    egress_mode[port] = 2;
    fabric.release_held(target, 0);

    // the word is lost and its tag freed, so a second completion is unexpected
    fabric.schedule(port, model.make_completion(port, target.tag, target, 0, 4, 0), cycle + 3);
    wait_ended(target, END_LOST, 200, what);
    cycles(12);
    model.fence_set(port, PORT_FENCED);
    fenced_request = send(port, KIND_ORDERED);
    fenced_write = send(port, KIND_POSTED);
    wait_fenced(port, 60, what);
    wait_state(fenced_write, REQUEST_PENDING, 200, what);
    egress_mode[port] = 0;

    // the fence holds while the link stays up, and STATUS names the port until the link falls
    cycles(400);
    apb_read(ADDRESS_STATUS, status);
    if (status[4 + port] !== 1'b1 || status[11:8] !== model.link_wait_ports() || status[8 + port] !== 1'b1)
      model.fail($sformatf("%s: STATUS %h does not show port %0d fenced and waiting for a link reset", what, status,
                           port));
    link_down(port);
    cycles(20);
    link_restore(port);
    apb_read(ADDRESS_STATUS, status);
    if (status[11:8] !== model.link_wait_ports())
      model.fail($sformatf("%s: STATUS %h still shows a port waiting for a link reset", what, status));
    expected_uncorrectable++;
  endtask

  task automatic test_ecc();
    ctu_request request;
    ctu_request target;
    ctu_request write;
    ctu_request side;
    int uio_hits = 0;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.error_percent = 0;
    fabric.split_percent = 0;

    // single-bit errors, one in each bank
    for (int b = 0; b < 4; b++) begin
      aim_ordered(0, b);
      arm_injection(1, b);
      request = send(0, KIND_ORDERED);
      wait_ended(request, END_COMPLETION, 300, "single-bit error");
      if (request.tag[9:8] != 2'(b))
        model.fail($sformatf("%s went to bank %0d, not %0d", request.describe(), request.tag[9:8], b));
      expected_corrected++;
    end

    // a corrected word builds a generated completion, which shows the request's fields of the word, in each bank
    for (int b = 0; b < 4; b++) begin
      aim_ordered(1, b);
      arm_injection(1, b);
      request = send(1, KIND_ORDERED, ANSWER_NEVER);
      wait_state(request, REQUEST_ISSUED, 200, "corrected word in an error completion");
      set_ctrl(4'b1101);
      wait_ended(request, END_ERROR, 300, "corrected word in an error completion");
      expected_corrected++;
      set_ctrl(4'b1111);
    end
    check_counters("single-bit errors");

    // double-bit errors, one in each bank, on a UIO write where the allocator allows
    for (int b = 0; b < 4; b++) begin
      int port = b;
      target = null;
      arm_injection(2, b);
      for (int attempt = 0; attempt < 8 && target == null; attempt++) begin
        write = send((b + attempt) % 4, KIND_UIO_WRITE, ANSWER_HOLD);
        wait_state(write, REQUEST_ISSUED, 200, "double-bit error");
        if (write.tag[9:8] == 2'(b)) begin
          target = write;
          port = write.port;
          uio_hits++;
        end else begin
          fabric.release_held(write, 1);
          wait_ended(write, END_COMPLETION, 200, "double-bit error");
        end
      end
      if (target == null) begin
        $display("double-bit error at bank %0d: no UIO write went there, an ordered request takes it", b);
        aim_ordered(port, b);
        target = send(port, KIND_ORDERED, ANSWER_HOLD);
        target.carries_data = 0;
        wait_state(target, REQUEST_ISSUED, 200, "double-bit error");
      end
      target.lost_target = 1;
      side = send(port, KIND_UIO_READ, ANSWER_NEVER);
      wait_state(side, REQUEST_ISSUED, 200, "double-bit error");
      for (int i = 0; i < 8; i++)
        void'(send(port, KIND_POSTED));
      cycles(60);
      fence_after_loss(port, target, $sformatf("double-bit error at bank %0d", b));
      if (side.state != REQUEST_ENDED)
        model.fail($sformatf("%s outstanding when port %0d was fenced did not end", side.describe(), port));

      // posted writes flow again, and wait only for new UIO writes
      for (int i = 0; i < 6; i++)
        void'(send(port, KIND_POSTED));
      void'(send(port, KIND_UIO_WRITE));
      for (int i = 0; i < 6; i++)
        void'(send(port, KIND_POSTED));
      drain(2000, "after a double-bit error");
    end
    if (uio_hits == 0)
      model.fail("no double-bit error reached a UIO write, so the lost write case was not run");
    $display("double-bit errors on UIO writes: %0d of 4 banks", uio_hits);
    check_counters("double-bit errors");
    check_register_map("after ECC errors");
  endtask

  task automatic test_unexpected();
    ctu_request request;
    ctu_request other;
    ctu_request stale;
    logic [13:0] tag;
    logic [31:0] data;
    bit error;
    fabric.delay_low = 3;
    fabric.delay_high = 10;

    // a UIO tag: nonzero top field, wrong port, idle neighbour
    request = send(0, KIND_UIO_READ, ANSWER_HOLD);
    request.carries_data = 0;
    wait_state(request, REQUEST_ISSUED, 200, "unexpected completions");
    tag = request.tag;
    void'(inject(0, tag | 14'h0800));
    void'(inject(0, tag | 14'h3800));
    void'(inject(1, tag));
    void'(inject(2, tag));
    void'(inject(0, {tag[13:8], tag[7:0] + 8'd1}));
    void'(inject(3, ordered_tag(3, 77)));
    cycles(40);
    other = send(2, KIND_UIO_READ);
    wait_ended(other, END_COMPLETION, 200, "unexpected completions");
    fabric.release_held(request, 0);
    wait_ended(request, END_COMPLETION, 200, "completion after unexpected ones");
    other = send(3, KIND_UIO_READ);
    other.expect_lowest = 1;
    wait_ended(other, END_COMPLETION, 200, "next owner of the tag");

    // an ordered tag on the wrong port
    request = send(1, KIND_ORDERED, ANSWER_HOLD);
    wait_state(request, REQUEST_ISSUED, 200, "unexpected completions");
    void'(inject(2, request.tag));
    void'(inject(1, request.tag | 14'h1000));
    cycles(40);
    fabric.release_held(request, 0);
    wait_ended(request, END_COMPLETION, 200, "completion after unexpected ones");

    // a stale completion after a fence
    stale = send(2, KIND_UIO_READ, ANSWER_HOLD);
    wait_state(stale, REQUEST_ISSUED, 200, "stale completion");
    tag = stale.tag;
    link_down(2);
    wait_ended(stale, END_ERROR, 500, "stale completion");
    fabric.forget_port(2);
    void'(inject(2, tag));
    cycles(40);
    other = send(3, KIND_UIO_READ);
    other.expect_lowest = 1;
    wait_ended(other, END_COMPLETION, 200, "next owner after a stale completion");
    link_restore(2);
    other = send(2, KIND_UIO_READ);
    wait_ended(other, END_COMPLETION, 200, "port after the fence");
    drain(1000, "unexpected completions");

    // wrong-port completions for tags of every bank
    begin
      ctu_request many[$];
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 300; i++) begin
          many.push_back(send(p, KIND_UIO_READ, ANSWER_HOLD));
          many[many.size() - 1].carries_data = 0;
        end
      end
      foreach (many[i])
        wait_state(many[i], REQUEST_ISSUED, 1500, "900 UIO requests outstanding");
      foreach (many[i]) begin
        for (int p = 0; p < 4; p++) begin
          if (p != many[i].port)
            void'(inject(p, many[i].tag));
        end
      end
      for (int t = 0; t < 1024; t++) begin
        if (!model.tag_owner.exists(32'h400 + t)) begin
          for (int p = 0; p < 4; p++)
            void'(inject(p, 14'(32'h400 + t)));
        end
      end
      while (!fabric.idle())
        @(posedge clk);
      cycles(20);
      fabric.release_all(1, 30);
      foreach (many[i])
        wait_ended(many[i], END_COMPLETION, 1500, "owner of a tag after wrong-port completions");

      // the lengths of the wrong-port completions were not counted, so each last completion freed its tag
      foreach (many[i])
        void'(inject(many[i].port, many[i].tag));
      drain(1000, "wrong-port completions");
    end

    // a flood on an idle unit
    for (int i = 0; i < 60; i++) begin
      logic [13:0] random_tag = 14'(random.next());
      if (random.chance(50))
        random_tag[13:11] = 3'(random.range(1, 7));
      void'(inject(random.range(0, 3), random_tag));
    end
    cycles(150);
    for (int p = 0; p < 4; p++)
      traffic(p, 30, 25, 25, 20);
    cycles(400);
    drain(2000, "unexpected flood");
    model.settle_completions();
    check_counters("unexpected");

    // register map
    apb_access(0, 12'h020, 32'd0, data, error);
    if (!error || data !== 32'd0)
      model.fail($sformatf("read of unlisted address 020: pslverr %0d, data %h", error, data));
    apb_access(1, 12'h100, 32'h0, data, error);
    if (!error)
      model.fail("write to unlisted address 100 completed without pslverr");
    apb_access(1, 12'hFFC, 32'h0, data, error);
    if (!error)
      model.fail("write to unlisted address FFC completed without pslverr");
    apb_access(1, ADDRESS_STATUS, 32'hFFFF_FFFF, data, error);
    if (error)
      model.fail("write to STATUS answered with pslverr");
    apb_access(1, ADDRESS_UNEXPECTED, 32'h0, data, error);
    if (error)
      model.fail("write to UNEXPECTED answered with pslverr");
    apb_expect(ADDRESS_CTRL, 32'h0000000F, "CTRL after writes elsewhere");
    apb_expect(ADDRESS_ECC_INJECT, 32'd0, "ECC_INJECT reads zero");
    #(CONFIG_DELAY);
    apb_expect(ADDRESS_UNEXPECTED, model.count_dropped_completions & 32'hFFFF, "UNEXPECTED after a write to it");
  endtask

  task automatic window_sequence(input int port);
    ctu_request first;
    ctu_request oldest;
    ctu_request writes[$];
    ctu_request late[$];
    first = send(port, KIND_UIO_WRITE, ANSWER_HOLD);
    oldest = send(port, KIND_POSTED);
    for (int i = 1; i < 64; i++)
      void'(send(port, KIND_POSTED));
    for (int i = 1; i <= 255; i++)
      writes.push_back(send(port, KIND_UIO_WRITE));
    for (int i = 0; i < 4; i++)
      late.push_back(send(port, KIND_UIO_WRITE));
    void'(send(port, KIND_POSTED));
    void'(send(port, KIND_ORDERED));
    foreach (writes[i])
      wait_ended(writes[i], END_COMPLETION, 3000, "UIO writes W1 to W255");
    cycles(100);
    foreach (late[i]) begin
      if (late[i].state != REQUEST_NEW)
        model.fail($sformatf("req%0d accepted %s in cycle %0d, the %0dth UIO write after %s (accepted in cycle %0d), which waits for the held %s",
                             port, late[i].describe(), late[i].accept_cycle, 256 + i, oldest.describe(),
                             oldest.accept_cycle, first.describe()));
    end
    fabric.release_held(first, 0);
    foreach (late[i])
      wait_ended(late[i], END_COMPLETION, 1000, "UIO writes after the window");
    drain(3000, "UIO write window");
  endtask

  task automatic test_window();
    ctu_request held[$];
    ctu_request extra;
    model.window_check = 1;
    fabric.delay_low = 2;
    fabric.delay_high = 6;
    fabric.split_percent = 0;
    window_sequence(0);

    // 256 outstanding UIO writes stop the next one
    for (int i = 0; i < 256; i++)
      held.push_back(send(1, KIND_UIO_WRITE, ANSWER_HOLD));
    extra = send(1, KIND_UIO_WRITE);
    foreach (held[i])
      wait_state(held[i], REQUEST_ISSUED, 2000, "256 outstanding UIO writes");
    cycles(100);
    if (extra.state != REQUEST_NEW)
      model.fail($sformatf("req1 accepted %s in cycle %0d while 256 UIO writes of the port, accepted by cycle %0d, were held",
                           extra.describe(), extra.accept_cycle, held[255].accept_cycle));
    fabric.release_held(held[0], 0);
    wait_state(extra, REQUEST_PENDING, 300, "UIO write after one of 256 completed");
    fabric.release_all(1, 20);
    drain(3000, "256 outstanding UIO writes");

    // again on port 0, so that the 9-bit counts wrap
    window_sequence(0);
    fabric.split_percent = 20;
    for (int p = 0; p < 4; p++)
      traffic(p, 30, 10, 20, 40);
    cycles(1000);
    drain(3000, "UIO write traffic");

    // far from both windows, back-to-back UIO writes are taken one a cycle
    for (int p = 0; p < 4; p++) begin
      ctu_request burst[$];
      request_gap[p] = 0;
      for (int i = 0; i < 8; i++)
        burst.push_back(send(p, KIND_UIO_WRITE));
      foreach (burst[i])
        wait_ended(burst[i], END_COMPLETION, 500, "back-to-back UIO writes");
      for (int i = 1; i < burst.size(); i++) begin
        if (burst[i].accept_cycle != burst[i - 1].accept_cycle + 1)
          model.fail($sformatf("req%0d took back-to-back UIO writes in cycles %0d and %0d, far from both windows", p,
                               burst[i - 1].accept_cycle, burst[i].accept_cycle));
      end
      drain(1000, "back-to-back UIO writes");
    end
  endtask

  task automatic test_backpressure();
    int earlier [4];
    fabric.delay_low = 4;
    fabric.delay_high = 24;
    for (int p = 0; p < 4; p++) begin
      traffic(p, 30, 25, 25, 20);
      egress_mode[p] = 1;
      egress_percent[p] = 35 + 15 * p;
    end
    cycles(1500);

    // egress ready held low on port 1 only
    egress_mode[1] = 2;
    cycles(2);
    for (int p = 0; p < 4; p++)
      earlier[p] = egress_transfers[p];
    cycles(600);
    if (egress_transfers[1] != earlier[1])
      model.fail("egr1 transferred with its ready low");
    for (int p = 0; p < 4; p++) begin
      if (p != 1 && egress_transfers[p] - earlier[p] < 100)
        model.fail($sformatf("egr%0d carried only %0d headers while egr1 was stopped", p,
                             egress_transfers[p] - earlier[p]));
    end
    egress_mode[1] = 1;
    cycles(800);
    drain(5000, "backpressure");
    check_counters("backpressure");
  endtask

  task automatic test_reset_core();
    realtime released;
    ctu_request never;
    ctu_request first [4];
    logic [31:0] status;
    fabric.delay_low = 4;
    fabric.delay_high = 16;
    for (int p = 0; p < 4; p++)
      traffic(p, 30, 25, 25, 20);
    set_timeout(100);
    set_ctrl(4'b1011);
    cycles(300);

    // rst_n alone at its minimum length, mid-traffic
    off_edge(0.43);
    core_reset_assert();
    #(20.0 * PCLK_PERIOD);
    apb_expect(ADDRESS_STATUS, 32'd0, "STATUS while the core is in reset");
    apb_expect(ADDRESS_UNEXPECTED, 32'd0, "UNEXPECTED while the core is in reset");
    while ($realtime - core_reset_at < RESET_LENGTH)
      #0.1;
    traffic_stop();
    for (int p = 0; p < 4; p++)
      first[p] = send(p, KIND_ORDERED);
    void'(send(2, KIND_POSTED));
    void'(send(0, KIND_POSTED));
    // stale completions on tags that new requests take only much later
    void'(inject(0, ordered_tag(0, 200)));
    void'(inject(1, {4'b0001, 2'd1, 8'd250}));
    void'(inject(3, ordered_tag(3, 131)));
    fences_from_configuration();
    rst_n = 1'b1;
    released = $realtime;
    wait_readys(released, "core reset");
    foreach (first[i])
      wait_ended(first[i], END_NONE, 300, "request in the first cycle after the core reset");
    if (first[2].end_kind != END_ERROR)
      model.fail("port 2, disabled before the core reset, did not stay fenced after it");
    for (int p = 0; p < 4; p++) begin
      if (p != 2 && first[p].state == REQUEST_ENDED && first[p].end_kind != END_COMPLETION)
        model.fail($sformatf("%s after the core reset ended by %s", first[p].describe(), first[p].end_kind.name()));
    end

    // programmed values survive and apply
    apb_expect(ADDRESS_CTRL, 32'h0000000B, "CTRL after the core reset");
    apb_expect(ADDRESS_TIMEOUT, 32'd100, "TIMEOUT after the core reset");
    never = send(1, KIND_UIO_READ, ANSWER_NEVER);
    wait_ended(never, END_ERROR, 300 + 700, "timeout programmed before the core reset");
    if (never.state == REQUEST_ENDED && never.end_cycle - never.issue_cycle > 300 + 700)
      model.fail("timeout after the core reset came too late");
    apb_read(ADDRESS_STATUS, status);
    if (status[0] !== 1'b1 || status[6] !== 1'b1)
      model.fail($sformatf("STATUS %h after the core reset: configured and port 2 fenced expected", status));
    set_ctrl(4'b1111);
    for (int p = 0; p < 4; p++)
      traffic(p, 30, 25, 25, 20);
    cycles(500);
    drain(3000, "after the core reset");
    check_counters("core reset");

    // the two-flop synchronizer: a pclk edge between the first and second clk edge after the release still finds
    // the core in reset, so the configuration starts a pclk period later than after a release one clk earlier
    begin
      realtime early;
      realtime late;
      release_against_pclk(0, early);
      release_against_pclk(1, late);
      $display("core reset released 2.5 and 1.5 clk periods before a clk edge that follows a pclk edge: readys up %0.3f and %0.3f ns after the pclk edge",
               early, late);
      if (late - early < PCLK_PERIOD / 2.0)
        model.fail($sformatf("the core left reset before the second clk edge after the release of rst_n: readys rose %0.3f ns after the pclk edge for a release 1.5 clk periods before the next clk edge, and %0.3f ns for one 2.5 periods before",
                             late, early));
      drain(1000, "after the releases against pclk");
      check_counters("core reset released against pclk");
    end
  endtask

  // rst_n released 1.5 (late) or 2.5 clk periods before the first clk edge after a pclk edge; returns when the
  // readys rose, counted from that pclk edge
  task automatic release_against_pclk(input bit late, output realtime delay);
    realtime pclk_edge;
    realtime next_clk;
    realtime released;
    off_edge(0.43);
    core_reset_assert();
    #(RESET_LENGTH);
    fences_from_configuration();
    do begin
      @(posedge pclk);
      pclk_edge = $realtime + PCLK_PERIOD;
      next_clk = last_rise + $ceil((pclk_edge - last_rise) / clk_period) * clk_period;
    end while (next_clk - pclk_edge < 0.2 * clk_period || next_clk - pclk_edge > 0.8 * clk_period);
    released = next_clk - (late ? 1.5 : 2.5) * clk_period;
    #(released - $realtime);
    rst_n = 1'b1;
    wait_readys(released, $sformatf("core reset released %0.1f clk periods before a clk edge after a pclk edge",
                                    late ? 1.5 : 2.5));
    delay = $realtime - pclk_edge;
  endtask

  task automatic test_reset_apb();
    realtime released;
    ctu_request held;
    logic [31:0] data;
    bit error;
    fabric.delay_low = 4;
    fabric.delay_high = 16;
    for (int p = 0; p < 4; p++)
      traffic(p, 30, 25, 25, 20);
    set_timeout(100);
    set_ctrl(4'b1011);
    void'(inject(1, 14'h2801));
    void'(inject(3, 14'h1C05));
    cycles(300);

    // presetn alone at its minimum length, mid-traffic
    off_edge(0.57);
    presetn = 1'b0;
    apb_reset_at = $realtime;
    model.fence_set(2, PORT_UNSURE);
    #(RESET_LENGTH);
    presetn = 1'b1;
    released = $realtime;
    ctrl_value = 4'hF;
    timeout_value = 0;

    // an access in the first pclk cycle after the release
    apb_access(0, ADDRESS_CTRL, 32'd0, data, error);
    if (error || data !== 32'h0000000F)
      model.fail($sformatf("first APB read after presetn: CTRL %h, pslverr %0d", data, error));
    apb_expect(ADDRESS_TIMEOUT, 32'd0, "TIMEOUT after presetn");
    wait_readys(released, "APB reset");
    config_settle();
    model.timeout_period = 0;
    wait_unfenced(2, "port 2 enabled by the reset value of CTRL");

    // counters of the core survive, and the reset value of TIMEOUT applies
    held = send(0, KIND_UIO_READ, ANSWER_HOLD);
    wait_state(held, REQUEST_ISSUED, 200, "timeouts off after presetn");
    cycles(3 * 100 + 700);
    fabric.release_held(held, 1);
    wait_ended(held, END_COMPLETION, 200, "timeouts off after presetn");
    cycles(300);
    drain(3000, "after the APB reset");
    check_counters("APB reset");
  endtask

  task automatic test_reset_both();
    realtime released;
    fabric.delay_low = 4;
    fabric.delay_high = 30;
    for (int p = 0; p < 4; p++)
      traffic(p, random.range(10, 40), random.range(10, 40), random.range(10, 40), random.range(10, 40));
    set_timeout(random.range(200, 4000));
    set_ctrl(4'(random.range(0, 15)) | 4'b0001);
    arm_injection(1, random.range(0, 3));
    cycles(random.range(200, 600));
    off_edge(0.55);
    link_up[3] = 1'b0;
    model.fence_begin(3, PORT_UNSURE);
    cycles(random.range(10, 200));

    // both resets together at their minimum length
    off_edge(0.71);
    presetn = 1'b0;
    apb_reset_at = $realtime;
    core_reset_assert();
    #(RESET_LENGTH);
    traffic_stop();
    ctrl_value = 4'hF;
    timeout_value = 0;
    model.timeout_period = 0;
    fences_from_configuration();
    presetn = 1'b1;
    rst_n = 1'b1;
    released = $realtime;
    for (int p = 0; p < 3; p++)
      traffic(p, 30, 25, 25, 20);
    wait_readys(released, "both resets");
    apb_expect(ADDRESS_CTRL, 32'h0000000F, "CTRL after both resets");
    apb_expect(ADDRESS_TIMEOUT, 32'd0, "TIMEOUT after both resets");
    apb_expect(ADDRESS_ECC_INJECT, 32'd0, "ECC_INJECT after both resets");
    apb_expect(ADDRESS_UNEXPECTED, 32'd0, "UNEXPECTED after both resets");
    apb_expect(ADDRESS_ECC_CORRECTED, 32'd0, "ECC_CORRECTED after both resets");
    apb_expect(ADDRESS_ECC_UNCORRECTABLE, 32'd0, "ECC_UNCORRECTABLE after both resets");
    apb_expect(ADDRESS_TIMEOUTS, 32'd0, "TIMEOUTS after both resets");
    cycles(300);
    off_edge(0.2);
    link_up[3] = 1'b1;
    model.fence_set(3, PORT_UNSURE);
    wait_unfenced(3, "link up after both resets");
    traffic(3, 30, 25, 25, 20);
    cycles(800);
    drain(3000, "after both resets");
    check_counters("after both resets");
  endtask

  task automatic crossing_check(input string what);
    ctu_request probe [4];
    probe[0] = send(0, KIND_ORDERED);
    probe[3] = send(3, KIND_ORDERED);
    probe[1] = send(3, KIND_POSTED);
    wait_ended(probe[0], END_COMPLETION, 300, what);
    wait_ended(probe[3], ctrl_value[3] ? END_COMPLETION : END_ERROR, 300, what);
  endtask

  task automatic test_reset_crossing();
    realtime released;
    realtime written;
    realtime offset;
    int positions;
    fabric.delay_low = 2;
    fabric.delay_high = 6;
    fabric.split_percent = 0;

    // rst_n swept over a transfer of CTRL, every clk cycle of its first five pclk periods
    positions = int'($ceil(5.0 * PCLK_PERIOD / clk_period));
    for (int i = 0; i < positions; i++) begin
      logic [3:0] value = (i % 2 == 0) ? 4'b0111 : 4'b1111;
      for (int p = 0; p < 3; p++)
        traffic(p, 40, 20, 30, 10);
      cycles(10);
      apb_write(ADDRESS_CTRL, {28'd0, value});
      written = $realtime;
      if (!value[3])
        model.fence_begin(3, PORT_UNSURE);
      ctrl_value = value;
      offset = clk_period * (real'(i) + 0.37);
      while ($realtime - written < offset)
        #(clk_period / 8.0);
      core_reset_assert();
      traffic_stop();
      void'(send(1, KIND_UIO_READ));
      void'(send(2, KIND_POSTED));
      #(RESET_LENGTH);
      fences_from_configuration();
      rst_n = 1'b1;
      released = $realtime;
      wait_readys(released, $sformatf("core reset %0.2f ns into a CTRL transfer", offset));
      crossing_check($sformatf("core reset %0.2f ns into a CTRL transfer", offset));
      if (model.errors > 0)
        break;
    end

    // a timeout value sent again after a core reset that cut its transfer
    set_ctrl(4'b1111);
    apb_write(ADDRESS_TIMEOUT, 50);
    written = $realtime;
    timeout_value = 50;
    off_edge(0.55);
    while ($realtime - written < 3.0 * PCLK_PERIOD)
      #(clk_period / 8.0);
    core_reset_assert();
    model.timeout_period = 50;
    #(RESET_LENGTH);
    fences_from_configuration();
    rst_n = 1'b1;
    released = $realtime;
    wait_readys(released, "core reset in a TIMEOUT transfer");
    begin
      ctu_request never = send(0, KIND_UIO_READ, ANSWER_NEVER);
      wait_ended(never, END_ERROR, 150 + 700, "timeout sent again after the core reset");
    end
    set_timeout(0);

    // presetn swept over a transfer of CTRL, a pclk cycle at a time at a moving phase
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < 4; p++)
        traffic(p, 40, 20, 30, 10);
      cycles(10);
      apb_write(ADDRESS_CTRL, 32'h7);
      written = $realtime;
      model.fence_begin(3, PORT_UNSURE);
      offset = PCLK_PERIOD * real'(i) + clk_period * (real'(i) + 0.37);
      while ($realtime - written < offset)
        #(clk_period / 8.0);
      presetn = 1'b0;
      apb_reset_at = $realtime;
      #(RESET_LENGTH);
      presetn = 1'b1;
      released = $realtime;
      ctrl_value = 4'hF;
      traffic_stop();
      wait_readys(released, $sformatf("APB reset %0.2f ns into a CTRL transfer", offset));
      apb_expect(ADDRESS_CTRL, 32'h0000000F, "CTRL after an APB reset in a transfer");
      wait_unfenced(3, $sformatf("APB reset %0.2f ns into a CTRL transfer", offset));
      crossing_check($sformatf("APB reset %0.2f ns into a CTRL transfer", offset));
      if (model.errors > 0)
        break;
    end
    check_counters("reset crossing");
  endtask

  // a UIO read of the port that takes the bank and index of an earlier tag, with the reads held beside it
  task automatic take_same_index(input int port, input logic [13:0] tag, output ctu_request taker,
                                 ref ctu_request others[$], input string what);
    taker = null;
    for (int attempt = 0; attempt < 8 && taker == null; attempt++) begin
      ctu_request candidate = send(port, KIND_UIO_READ, ANSWER_HOLD);
      candidate.carries_data = 0;
      wait_state(candidate, REQUEST_ISSUED, 200, what);
      if (candidate.tag[10:0] == tag[10:0])
        taker = candidate;
      else
        others.push_back(candidate);
    end
    if (taker == null)
      model.fail($sformatf("%s: no UIO read of port %0d took bank %0d index %0d again in 8 tries", what, port,
                           tag[9:8], tag[7:0]));
  endtask

  task automatic wait_completion_out(input ctu_completion completion, input int limit);
    int start = cycle;
    while (!completion.restored && cycle - start < limit)
      @(posedge clk);
  endtask

  // the late completion of a request that the unit answered must not reach the tag's next owner
  task automatic late_meets_next_owner(input int port, input ctu_request first, input logic [13:0] expected,
                                       input string what);
    ctu_request second;
    ctu_request others[$];
    ctu_completion late;
    take_same_index(port, first.tag, second, others, what);
    if (second != null) begin
      if (second.tag !== expected)
        model.fail($sformatf("%s: %s took fabric tag %h on the bank and index of %s (tag %h), expected %h", what,
                             second.describe(), second.tag, first.describe(), first.tag, expected));
      late = model.make_completion(port, first.tag, first, 1, 4, 0);
      fabric.schedule(port, late, cycle + 2);
      wait_completion_out(late, 40);
      if (!late.accepted)
        model.fail($sformatf("%s: cpl%0d never took the late completion of %s", what, port, first.describe()));
      if (late.restored)
        model.fail($sformatf("%s: late completion %0d of %s on tag %h left on egr%0d for %s, the tag's next owner",
                             what, late.serial, first.describe(), first.tag, port, second.describe()));
      if (second.state == REQUEST_ENDED)
        model.fail($sformatf("%s: %s ended by %s before its own completion was sent", what, second.describe(),
                             second.end_kind.name()));
      fabric.release_held(second, 2);
      wait_ended(second, END_COMPLETION, 200, what);
    end
    foreach (others[i])
      fabric.release_held(others[i], 2);
  endtask

  task automatic test_late_completion();
    ctu_request first;
    realtime released;
    fabric.delay_low = 4;
    fabric.delay_high = 12;
    fabric.split_percent = 0;
    fabric.error_percent = 0;

    // answered by a sweep at a link-down
    first = send(0, KIND_UIO_READ, ANSWER_HOLD);
    first.carries_data = 0;
    wait_state(first, REQUEST_ISSUED, 200, "late completion after a sweep");
    fabric.forget_request(first);
    link_down(0);
    wait_ended(first, END_ERROR, 500, "late completion after a sweep");
    link_restore(0);
    late_meets_next_owner(0, first, {first.tag[13], first.tag[12:11] + 2'd1, first.tag[10:0]},
                          "late completion after a sweep");
    drain(1000, "late completion after a sweep");

    // answered by a timeout
    set_timeout(100);
    first = send(1, KIND_UIO_READ, ANSWER_HOLD);
    first.carries_data = 0;
    wait_state(first, REQUEST_ISSUED, 200, "late completion after a timeout");
    fabric.forget_request(first);
    wait_ended(first, END_ERROR, 3 * 100 + 700, "late completion after a timeout");
    set_timeout(0);
    late_meets_next_owner(1, first, {first.tag[13], first.tag[12:11] + 2'd1, first.tag[10:0]},
                          "late completion after a timeout");
    drain(1000, "late completion after a timeout");

    // outstanding across rst_n alone
    first = send(2, KIND_UIO_READ, ANSWER_HOLD);
    first.carries_data = 0;
    wait_state(first, REQUEST_ISSUED, 200, "late completion after a core reset");
    off_edge(0.43);
    core_reset_assert();
    while ($realtime - core_reset_at < RESET_LENGTH)
      #0.1;
    fences_from_configuration();
    rst_n = 1'b1;
    released = $realtime;
    wait_readys(released, "late completion after a core reset");
    // a reset of the core alone inverts the epoch and advances the generation of a tag that it finds outstanding
    late_meets_next_owner(2, first, {~first.tag[13], first.tag[12:11] + 2'd1, first.tag[10:0]},
                          "late completion after a core reset");
    drain(1000, "late completion after a core reset");
  endtask

  task automatic test_uio_exhausted();
    ctu_request fill[$];
    ctu_request freed[$];
    int issued;
    int start;
    int issued_after;
    int per_port [4];
    int waiting [4];
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int i = 0; i < 4 * 300; i++) begin
      fill.push_back(send(i % 4, KIND_UIO_READ, ANSWER_HOLD));
      fill[i].carries_data = 0;
    end

    // allocation stops when no bank keeps four free UIO tags; the ports' shares differ, so a port whose
    // requests all took tags gets more until every port has one waiting
    wait_allocation_stops(fill, "every UIO tag in use");
    for (int round = 0; round < 8; round++) begin
      bit topped = 0;
      for (int p = 0; p < 4; p++)
        waiting[p] = 0;
      foreach (fill[i]) begin
        if (fill[i].state != REQUEST_ISSUED)
          waiting[fill[i].port]++;
      end
      for (int p = 0; p < 4; p++) begin
        if (waiting[p] == 0) begin
          topped = 1;
          for (int k = 0; k < 4; k++) begin
            fill.push_back(send(p, KIND_UIO_READ, ANSWER_HOLD));
            fill[fill.size() - 1].carries_data = 0;
          end
        end
      end
      if (!topped)
        break;
      wait_allocation_stops(fill, "every UIO tag in use");
    end
    issued = 0;
    foreach (fill[i]) begin
      if (fill[i].state == REQUEST_ISSUED)
        issued++;
    end
    for (int p = 0; p < 4; p++) begin
      per_port[p] = 0;
      waiting[p] = 0;
    end
    foreach (fill[i]) begin
      if (fill[i].state == REQUEST_ISSUED)
        per_port[fill[i].port]++;
      if (fill[i].state == REQUEST_PENDING)
        waiting[fill[i].port]++;
    end
    $display("UIO tags outstanding: %0d (ports %0d %0d %0d %0d), accepted and waiting %0d %0d %0d %0d", issued,
             per_port[0], per_port[1], per_port[2], per_port[3], waiting[0], waiting[1], waiting[2], waiting[3]);
    if (issued < 1024 - 16 || issued > 1024)
      model.fail($sformatf("allocation stopped at %0d outstanding UIO tags, expected 1008 to 1024", issued));
    for (int p = 0; p < 4; p++) begin
      if (waiting[p] == 0)
        model.fail($sformatf("port %0d has no accepted UIO request waiting for a tag", p));
    end

    // completions still flow and free tags on every port
    for (int p = 0; p < 4; p++) begin
      int taken = 0;
      foreach (fill[i]) begin
        if (fill[i].port == p && fill[i].state == REQUEST_ISSUED && taken < 8) begin
          freed.push_back(fill[i]);
          fabric.release_held(fill[i], 0);
          taken++;
        end
      end
    end
    start = cycle;
    foreach (freed[i]) begin
      while (freed[i].state != REQUEST_ENDED && cycle - start < 100)
        @(posedge clk);
    end
    $display("32 completions with UIO requests waiting at every port left in %0d cycles", cycle - start);
    foreach (freed[i]) begin
      if (freed[i].state != REQUEST_ENDED || freed[i].end_kind != END_COMPLETION)
        model.fail($sformatf("%s was not completed within 100 cycles of its completion, with every UIO tag in use and UIO requests waiting at every port (%s)",
                             freed[i].describe(), freed[i].state.name()));
    end
    cycles(100);
    issued_after = 0;
    foreach (fill[i]) begin
      if (fill[i].issue_cycle >= start)
        issued_after++;
    end
    if (issued_after == 0)
      model.fail("no waiting UIO request took one of the 32 freed tags within 100 cycles");

    // completions for a fenced port's UIO tags whose index bits 7:6 name the port complete normally; the sweep takes
    // the lowest indices first, so the upper half of those is still outstanding when the completions arrive
    for (int p = 0; p < 4; p++) begin
      ctu_request chosen[$];
      foreach (fill[i]) begin
        if (fill[i].port == p && fill[i].state == REQUEST_ISSUED && fill[i].tag[7:5] == {2'(p), 1'b1} &&
            chosen.size() < 4)
          chosen.push_back(fill[i]);
      end
      if (chosen.size() == 0)
        model.fail($sformatf("port %0d holds no UIO tag with index bits 7:5 equal to %0d", p, 2 * p + 1));
      link_down(p);
      foreach (chosen[i])
        fabric.release_held(chosen[i], 0);
      foreach (chosen[i])
        wait_ended(chosen[i], END_COMPLETION, 200, $sformatf("UIO completion on fenced port %0d", p));
      foreach (fill[i]) begin
        if (fill[i].port == p)
          wait_state(fill[i], REQUEST_ENDED, 3000, $sformatf("UIO requests of fenced port %0d", p));
      end
      link_restore(p);
    end

    foreach (fill[i]) begin
      if (fill[i].state != REQUEST_ISSUED)
        fill[i].answer = ANSWER_NORMAL;
    end
    fabric.release_all(1, 30);
    foreach (fill[i]) begin
      if (fill[i].state != REQUEST_ENDED)
        wait_ended(fill[i], END_COMPLETION, 3000, "UIO requests after the unit was full");
    end
    drain(2000, "UIO tags exhausted");
  endtask

  task automatic test_ecc_fence();
    int port = 2;
    ctu_request target;
    ctu_request queued[$];
    ctu_request flag;
    ctu_request refused;
    ctu_request after[$];
    logic [31:0] status;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.error_percent = 0;
    fabric.split_percent = 0;

    // an uncorrectable word under an ordered tag of port 2, posted writes queued behind a stopped egress
    aim_ordered(port, 1);
    arm_injection(2, 1);
    target = send(port, KIND_ORDERED, ANSWER_HOLD);
    target.carries_data = 0;
    wait_state(target, REQUEST_ISSUED, 200, "uncorrectable error with the link up");
    if (target.tag[9:8] != 2'd1)
      model.fail($sformatf("%s went to bank %0d, not 1", target.describe(), target.tag[9:8]));
    target.lost_target = 1;
    egress_mode[port] = 2;
    for (int i = 0; i < 12; i++)
      queued.push_back(send(port, KIND_POSTED));
    cycles(40);
    fabric.release_held(target, 0);
    wait_ended(target, END_LOST, 200, "uncorrectable error with the link up");
    cycles(12);
    model.fence_set(port, PORT_FENCED);
    egress_mode[port] = 0;
    wait_fenced(port, 60, "uncorrectable error with the link up");
    expected_uncorrectable++;

    // the drain is over long before this, and the fence still holds
    cycles(400);
    apb_read(ADDRESS_STATUS, status);
    if (status[4 + port] !== 1'b1)
      model.fail($sformatf("port %0d left its fence after an uncorrectable error while link_up stayed high (STATUS %h)",
                           port, status));
    if (status[8 + port] !== 1'b1)
      model.fail($sformatf("STATUS %h does not show port %0d waiting for a link reset after an uncorrectable error",
                           status, port));
    flag = send(port, KIND_POSTED);
    refused = send(port, KIND_ORDERED);
    wait_ended(refused, END_ERROR, 300, "ordered request before the link reset");
    cycles(60);
    if (flag.state == REQUEST_ENDED && flag.end_kind == END_LEFT)
      model.fail($sformatf("%s accepted after an uncorrectable error left on egr%0d in cycle %0d, before any link reset",
                           flag.describe(), port, flag.end_cycle));

    // a link reset ends the fence
    link_down(port);
    cycles(40);
    link_restore(port);
    apb_read(ADDRESS_STATUS, status);
    if (status[4 + port] !== 1'b0 || status[8 + port] !== 1'b0)
      model.fail($sformatf("STATUS %h after the link reset: port %0d neither fenced nor waiting expected", status,
                           port));
    for (int i = 0; i < 4; i++)
      after.push_back(send(port, KIND_POSTED));
    after.push_back(send(port, KIND_ORDERED));
    foreach (after[i])
      wait_ended(after[i], after[i].kind == KIND_POSTED ? END_LEFT : END_COMPLETION, 300,
                 "port after the link reset that followed an uncorrectable error");
    drain(2000, "uncorrectable error with the link up");
    check_counters("uncorrectable error with the link up");

    for (int b = 0; b < 4; b++)
      lost_pair(b, $sformatf("two completions back to back on an uncorrectable word in bank %0d", b));
    check_counters("completions back to back on uncorrectable words");
  endtask

  // a lone UIO request takes the lowest bank, so each port offers one at once and they spread over the banks
  task automatic uio_read_in_bank(input int bank, output ctu_request found, ref ctu_request others[$],
                                  input string what);
    found = null;
    for (int attempt = 0; attempt < 4 && found == null; attempt++) begin
      ctu_request batch [4];
      for (int p = 0; p < 4; p++) begin
        batch[p] = send(p, KIND_UIO_READ, ANSWER_HOLD);
        batch[p].header[105:96] = 10'd8;
        batch[p].carries_data = 1;
      end
      foreach (batch[p]) begin
        wait_state(batch[p], REQUEST_ISSUED, 200, what);
        if (found == null && batch[p].tag[9:8] == 2'(bank))
          found = batch[p];
        else
          others.push_back(batch[p]);
      end
    end
    if (found == null)
      model.fail($sformatf("%s: no UIO read reached bank %0d in 4 rounds of one read a port", what, bank));
  endtask

  // a UIO read whose word is uncorrectable gets a first completion and, in the next cycle, its last one; the
  // last one frees the tag in the bank's input stage before the first one's late free, so the tag keeps its
  // generation, and both count as uncorrectable errors
  task automatic lost_pair(input int bank, input string what);
    int port;
    ctu_request read = null;
    ctu_request taker;
    ctu_request others[$];
    ctu_completion first;
    ctu_completion last;
    arm_injection(2, bank);
    uio_read_in_bank(bank, read, others, what);
    foreach (others[i]) begin
      fabric.release_held(others[i], 1);
      wait_ended(others[i], END_COMPLETION, 200, what);
    end
    others.delete();
    if (read == null)
      return;
    port = read.port;
    read.lost_target = 1;
    read.lost_pair = 1;
    fabric.forget_request(read);
    first = model.make_completion(port, read.tag, read, 4, 32, 0);
    last = model.make_completion(port, read.tag, read, 4, 16, 0);
    fabric.schedule(port, first, cycle + 2);
    fabric.schedule(port, last, cycle + 2);
    wait_ended(read, END_LOST, 200, what);
    if (!first.accepted || last.accept_cycle != first.accept_cycle + 1)
      model.fail($sformatf("%s: cpl%0d took the two completions in cycles %0d and %0d, not back to back", what, port,
                           first.accept_cycle, last.accept_cycle));
    expected_uncorrectable += 2;
    cycles(12);
    model.fence_set(port, PORT_FENCED);
    wait_fenced(port, 60, what);
    link_down(port);
    cycles(20);
    link_restore(port);

    // the next owner of the index shows the generation
    uio_read_in_bank(bank, taker, others, what);
    if (taker != null && taker.tag[7:0] != read.tag[7:0])
      model.fail($sformatf("%s: %s took index %0d of bank %0d, not the freed index %0d", what, taker.describe(),
                           taker.tag[7:0], bank, read.tag[7:0]));
    else if (taker != null && taker.tag[12:11] !== read.tag[12:11])
      model.fail($sformatf("%s: %s took tag %h after the last completion freed %s on tag %h, so the generation moved",
                           what, taker.describe(), taker.tag, read.describe(), read.tag));
    if (taker != null)
      fabric.release_held(taker, 2);
    foreach (others[i])
      fabric.release_held(others[i], 2);
    drain(1000, what);
  endtask

  // a UIO read split in pieces of equal length that arrive in the given order, lowest piece 0
  task automatic split_read(input int port, input int length, input int pieces, input int order[$],
                            input string what);
    ctu_request read;
    ctu_request probes[$];
    ctu_request taker;
    ctu_request others[$];
    ctu_completion parts[$];
    ctu_completion extra;
    int piece = length / pieces;
    read = send(port, KIND_UIO_READ, ANSWER_HOLD);
    read.header[105:96] = 10'(length);
    read.carries_data = 1;
    wait_state(read, REQUEST_ISSUED, 200, what);
    fabric.forget_request(read);
    for (int k = 0; k < pieces; k++)
      parts.push_back(model.make_completion(port, read.tag, read, piece % 1024, (4 * (length - k * piece)) % 4096, 0));

    // every piece but the last to arrive leaves the tag held
    foreach (order[i]) begin
      if (i == order.size() - 1) begin
        foreach (probes[j]) begin
          if (probes[j].tag[10:0] == read.tag[10:0])
            model.fail($sformatf("%s: %s took bank %0d index %0d while %s still waited for its last piece", what,
                                 probes[j].describe(), read.tag[9:8], read.tag[7:0], read.describe()));
        end
      end
      fabric.schedule(port, parts[order[i]], cycle + 2);
      wait_completion_out(parts[order[i]], 60);
      if (!parts[order[i]].restored)
        model.fail($sformatf("%s: piece %0d of %s (byte count %0d, arriving %0d of %0d) never left on egr%0d", what,
                             order[i], read.describe(), 4 * (length - order[i] * piece), i + 1, pieces, port));
      if (i == 0) begin
        for (int j = 0; j < 16; j++) begin
          probes.push_back(send(port, KIND_UIO_READ, ANSWER_HOLD));
          probes[j].carries_data = 0;
        end
        foreach (probes[j])
          wait_state(probes[j], REQUEST_ISSUED, 300, what);
      end
    end

    // the last piece freed the tag, so one more completion on it is unexpected
    extra = model.make_completion(port, read.tag, read, 1, 4, 0);
    fabric.schedule(port, extra, cycle + 2);
    cycles(40);
    if (extra.restored)
      model.fail($sformatf("%s: a completion on tag %h after all %0d pieces of %s left on egr%0d", what, read.tag,
                           pieces, read.describe(), port));
    take_same_index(port, read.tag, taker, others, what);
    if (taker != null && taker.tag !== read.tag)
      model.fail($sformatf("%s: %s took tag %h after the fabric completed %s on tag %h", what, taker.describe(),
                           taker.tag, read.describe(), read.tag));
    if (taker != null)
      fabric.release_held(taker, 2);
    foreach (others[i])
      fabric.release_held(others[i], 2);
    foreach (probes[i])
      fabric.release_held(probes[i], 2);
    drain(1000, what);
  endtask

  task automatic test_split_uio();
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.error_percent = 0;
    fabric.split_percent = 0;
    split_read(0, 128, 2, '{1, 0}, "512-byte UIO read, upper half first");
    split_read(3, 128, 2, '{0, 1}, "512-byte UIO read, lower half first");
    split_read(1, 1024, 4, '{1, 3, 0, 2}, "4096-byte UIO read in four pieces out of order");
    split_reads_held(1000, "UIO writes, then reads answered upper half first, on 1000 UIO tags");
  endtask

  // UIO writes first leave their write flag on nearly every UIO tag, then reads on the same tags are answered
  // upper half first, so that every tag's flag and count are taken at allocation
  task automatic split_reads_held(input int count, input string what);
    ctu_request writes[$];
    ctu_request reads[$];
    ctu_completion parts[$];
    int highest [4];
    for (int b = 0; b < 4; b++)
      highest[b] = -1;
    for (int i = 0; i < count; i++)
      writes.push_back(send(i % 4, KIND_UIO_WRITE, ANSWER_HOLD));
    foreach (writes[i])
      wait_state(writes[i], REQUEST_ISSUED, 3000, what);
    fabric.release_all(1, 20);
    drain(3000, what);
    for (int i = 0; i < count; i++) begin
      reads.push_back(send(i % 4, KIND_UIO_READ, ANSWER_HOLD));
      reads[i].header[105:96] = 10'd128;
      reads[i].carries_data = 1;
    end
    foreach (reads[i])
      wait_state(reads[i], REQUEST_ISSUED, 3000, what);
    foreach (reads[i]) begin
      ctu_request read = reads[i];
      fabric.forget_request(read);
      parts.push_back(model.make_completion(read.port, read.tag, read, 64, 256, 0));
      parts.push_back(model.make_completion(read.port, read.tag, read, 64, 512, 0));
      fabric.schedule(read.port, parts[parts.size() - 2], cycle + 2);
      fabric.schedule(read.port, parts[parts.size() - 1], cycle + 2);
      if (int'(read.tag[7:0]) > highest[read.tag[9:8]])
        highest[read.tag[9:8]] = int'(read.tag[7:0]);
    end
    foreach (reads[i])
      wait_ended(reads[i], END_COMPLETION, 3000, what);
    cycles(20);
    foreach (parts[i]) begin
      if (!parts[i].restored)
        model.fail($sformatf("%s: %s half of %s never left", what, i % 2 == 0 ? "upper" : "lower",
                             reads[i / 2].describe()));
    end
    $display("%s: highest index %0d %0d %0d %0d", what, highest[0], highest[1], highest[2], highest[3]);
    drain(1000, what);
  endtask

  // every posted write of the port leaves after the last completion of each UIO write accepted before it
  function automatic void check_posted_behind_writes(input int port, input int first_serial, input string what);
    int latest = -1;
    ctu_request latest_write = null;
    int checked = 0;
    for (int serial = first_serial; serial <= model.request_serial; serial++) begin
      ctu_request request;
      if (!model.request_by_serial.exists(serial))
        continue;
      request = model.request_by_serial[serial];
      if (request.port != port || request.state != REQUEST_ENDED)
        continue;
      if (request.kind == KIND_UIO_WRITE && (request.end_kind == END_COMPLETION || request.end_kind == END_ERROR)) begin
        if (request.end_cycle > latest) begin
          latest = request.end_cycle;
          latest_write = request;
        end
      end else if (request.kind == KIND_POSTED && request.end_kind == END_LEFT) begin
        checked++;
        if (latest_write != null && request.end_cycle <= latest)
          model.fail($sformatf("%s: %s left on egr%0d in cycle %0d, before the last completion of the earlier %s in cycle %0d",
                               what, request.describe(), port, request.end_cycle, latest_write.describe(), latest));
      end
    end
    $display("%s: %0d posted writes checked against earlier UIO writes", what, checked);
  endfunction

  // held requests until the unit stops allocating, which leaves them issued or waiting at the port heads
  task automatic wait_allocation_stops(ref ctu_request held[$], input string what);
    int issued;
    int previous = -1;
    int steady = 0;
    int start = cycle;
    while (steady < 100) begin
      @(posedge clk);
      issued = 0;
      foreach (held[i]) begin
        if (held[i].state == REQUEST_ISSUED)
          issued++;
      end
      steady = (issued == previous) ? steady + 1 : 0;
      previous = issued;
      if (cycle - start > 3000) begin
        model.fail($sformatf("%s: allocation still going after 3000 cycles", what));
        return;
      end
    end
  endtask

  // a UIO write of port 0 whose word has a double-bit error in bank 0, held until the test answers it
  task automatic lost_uio_write(input int port, output ctu_request target, input string what);
    ctu_request write;
    ctu_request others[$];
    target = null;
    arm_injection(2, 0);
    for (int attempt = 0; attempt < 8 && target == null; attempt++) begin
      write = send(port, KIND_UIO_WRITE, ANSWER_HOLD);
      wait_state(write, REQUEST_ISSUED, 200, what);
      if (write.tag[9:8] == 2'd0)
        target = write;
      else
        others.push_back(write);
    end
    foreach (others[i])
      fabric.release_held(others[i], 1);
    if (target == null)
      model.fail($sformatf("%s: no UIO write of port %0d reached bank 0, which holds the injection", what, port));
    else
      target.lost_target = 1;
  endtask

  task automatic uncorrectable_crossing(input int port, input bit exhaust, input string what);
    int first_serial = model.request_serial + 1;
    int refused = 0;
    int completed = 0;
    int waited = 0;
    ctu_request target;
    ctu_request fill[$];
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    lost_uio_write(port, target, what);
    if (target == null)
      return;

    // the other ports hold every UIO tag that is left
    if (exhaust) begin
      for (int i = 0; i < 3 * 342; i++) begin
        fill.push_back(send((port + 1 + i % 3) % 4, KIND_UIO_READ, ANSWER_HOLD));
        fill[i].carries_data = 0;
      end
      wait_allocation_stops(fill, what);
    end

    fabric.delay_low = 20;
    fabric.delay_high = 30;
    fabric.release_held(target, 0);
    wait_ended(target, END_LOST, 200, what);
    expected_uncorrectable++;
    traffic(port, 1, 0, 0, 1);
    cycles(300);
    link_down(port);
    cycles(60);
    link_restore(port);
    if (exhaust) begin
      cycles(200);
      foreach (fill[i]) begin
        if (fill[i].state != REQUEST_ISSUED)
          fill[i].answer = ANSWER_NORMAL;
      end
      fabric.release_all(20, 30);
    end
    cycles(600);

    // a done bit set for a write that the realignment already counted shows only when the count comes round to it
    drain(4000, what);
    traffic(port, 1, 0, 0, 1);
    cycles(700);
    drain(4000, what);
    for (int serial = first_serial; serial <= model.request_serial; serial++) begin
      ctu_request request = model.request_by_serial[serial];
      if (request.port == port && request.kind == KIND_UIO_WRITE && request.state == REQUEST_ENDED) begin
        if (request.end_kind == END_ERROR)
          refused++;
        if (request.end_kind == END_COMPLETION)
          completed++;
        if (request.end_kind == END_COMPLETION && request.issue_cycle - request.accept_cycle > 100)
          waited++;
      end
    end
    $display("%s: %0d UIO writes answered with error, %0d completed, %0d of them after waiting 100 cycles for a tag",
             what, refused, completed, waited);
    if (refused == 0 || completed == 0 || (exhaust && waited == 0))
      model.fail($sformatf("%s: the UIO writes did not cross the end of the fence", what));
    check_posted_behind_writes(port, first_serial, what);
  endtask

  task automatic test_uio_write_fence();
    int port = 0;
    ctu_request write;
    ctu_request after[$];
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.error_percent = 0;
    fabric.split_percent = 0;

    // ten UIO writes complete, the eleventh is held in stage 1 when the link falls
    for (int i = 0; i < 10; i++)
      after.push_back(send(port, KIND_UIO_WRITE));
    foreach (after[i])
      wait_ended(after[i], END_COMPLETION, 300, "ten UIO writes before the link-down");
    after.delete();
    egress_mode[port] = 2;
    for (int i = 0; i < 12; i++)
      void'(send(port, KIND_POSTED));
    write = send(port, KIND_UIO_WRITE);
    void'(send(port, KIND_POSTED));
    wait_state(write, REQUEST_PENDING, 200, "UIO write held at a link-down");
    cycles(4);
    link_down(port);
    egress_mode[port] = 0;
    wait_ended(write, END_ERROR, 500, "UIO write held at a link-down");
    if (write.issue_cycle >= 0)
      model.fail($sformatf("%s was issued in cycle %0d, so it did not meet the fence without a tag",
                           write.describe(), write.issue_cycle));
    fabric.forget_port(port);
    begin
      int start = cycle;
      while ((request_queue[port].size() > 0 || presenting_request[port] || model.live_count(port, 0) > 0) &&
             cycle - start < 1000)
        @(posedge clk);
    end
    link_restore(port);
    after.push_back(send(port, KIND_POSTED));
    after.push_back(send(port, KIND_ORDERED));
    after.push_back(send(port, KIND_UIO_WRITE));
    after.push_back(send(port, KIND_POSTED));
    foreach (after[i])
      wait_ended(after[i], after[i].kind == KIND_POSTED ? END_LEFT : END_COMPLETION, 300,
                 "requests after a link-down that refused a UIO write without a tag");
    drain(1000, "UIO write refused without a tag");

    // UIO writes and posted writes stream through the end of a fence after an uncorrectable error
    uncorrectable_crossing(port, 0, "UIO writes through the end of a fence");
    uncorrectable_crossing(port, 1, "UIO writes waiting for a tag at the end of a fence");
    check_counters("UIO writes through the end of a fence");
  endtask

  task automatic test_fence_order();
    int port = 1;
    ctu_request ring_holders[$];
    ctu_request middle;
    ctu_request uio;
    ctu_request arrivals[$];
    ctu_completion real_completion;
    logic [31:0] unexpected_base;
    logic [31:0] unexpected_now;
    int walk_end = -1;
    fabric.delay_low = 4;
    fabric.delay_high = 16;
    fabric.error_percent = 0;
    fabric.split_percent = 0;

    // ordered requests held across the wrap of the ring, and one UIO read
    aim_ordered(port, 0);
    repeat ((224 - model.ring[port] + 256) % 256)
      void'(send(port, KIND_ORDERED));
    for (int i = 0; i < 64; i++) begin
      ring_holders.push_back(send(port, KIND_ORDERED, ANSWER_HOLD));
      ring_holders[i].carries_data = 0;
    end
    uio = send(port, KIND_UIO_READ, ANSWER_HOLD);
    uio.carries_data = 0;
    foreach (ring_holders[i])
      wait_state(ring_holders[i], REQUEST_ISSUED, 600, "ordered requests before the fence");
    wait_state(uio, REQUEST_ISSUED, 200, "UIO read before the fence");
    middle = ring_holders[32];
    fabric.forget_request(middle);
    #(CONFIG_DELAY + 20.0);
    apb_read(ADDRESS_UNEXPECTED, unexpected_base);
    for (int p = 0; p < 4; p++) begin
      if (p != port)
        traffic(p, 30, 25, 25, 20);
    end
    cycles(100);

    // a slow egress stretches the walk, so a completion and new requests arrive during it
    egress_mode[port] = 1;
    egress_percent[port] = 20;
    link_down(port);
    real_completion = model.make_completion(port, middle.tag, middle, 0, 4, 0);
    fabric.schedule(port, real_completion, cycle + 1);
    arrivals.push_back(send(port, KIND_ORDERED));
    arrivals.push_back(send(port, KIND_UIO_READ));
    arrivals.push_back(send(port, KIND_ORDERED));
    arrivals.push_back(send(port, KIND_UIO_WRITE));
    arrivals.push_back(send(port, KIND_ORDERED));
    foreach (ring_holders[i])
      wait_ended(ring_holders[i], END_NONE, 3000, "ordered requests of a fenced port");
    foreach (arrivals[i])
      wait_ended(arrivals[i], END_ERROR, 3000, "requests that arrived during the walk");
    wait_ended(uio, END_ERROR, 3000, "UIO read of a fenced port");
    fabric.forget_port(port);

    // the walk in ring order, the arrivals after it in arrival order, UIO errors free of both
    foreach (ring_holders[i]) begin
      if (ring_holders[i].end_cycle > walk_end)
        walk_end = ring_holders[i].end_cycle;
      if (i > 0 && ring_holders[i].end_cycle <= ring_holders[i - 1].end_cycle)
        model.fail($sformatf("error completion of %s (ring issue %0d) left in cycle %0d, not after that of %s (ring issue %0d) in cycle %0d",
                             ring_holders[i].describe(), ring_holders[i].issue_order, ring_holders[i].end_cycle,
                             ring_holders[i - 1].describe(), ring_holders[i - 1].issue_order,
                             ring_holders[i - 1].end_cycle));
    end
    if (middle.end_kind != END_ERROR)
      model.fail($sformatf("%s of the fenced port ended by %s in cycle %0d; its real completion arrived during the walk and must be dropped",
                           middle.describe(), middle.end_kind.name(), middle.end_cycle));
    if (real_completion.restored)
      model.fail($sformatf("completion %0d of %s left on egr%0d during the walk", real_completion.serial,
                           middle.describe(), port));
    if (!real_completion.accepted || real_completion.accept_cycle >= walk_end)
      model.fail("the real completion did not arrive during the walk");
    if (arrivals[0].accept_cycle >= walk_end)
      model.fail($sformatf("%s arrived in cycle %0d, after the walk ended in cycle %0d", arrivals[0].describe(),
                           arrivals[0].accept_cycle, walk_end));
    for (int i = 0; i < arrivals.size(); i += 2) begin
      if (arrivals[i].end_cycle <= walk_end)
        model.fail($sformatf("error completion of %s, which arrived during the walk, left in cycle %0d, before the walk's last in cycle %0d",
                             arrivals[i].describe(), arrivals[i].end_cycle, walk_end));
      if (i >= 2 && arrivals[i].end_cycle <= arrivals[i - 2].end_cycle)
        model.fail($sformatf("error completion of %s left in cycle %0d, not after that of the earlier %s in cycle %0d",
                             arrivals[i].describe(), arrivals[i].end_cycle, arrivals[i - 2].describe(),
                             arrivals[i - 2].end_cycle));
    end
    if (uio.end_cycle >= walk_end)
      model.fail($sformatf("error completion of %s left in cycle %0d, after the whole ordered walk (cycle %0d)",
                           uio.describe(), uio.end_cycle, walk_end));
    if (arrivals[1].end_cycle >= walk_end || arrivals[3].end_cycle >= walk_end)
      model.fail($sformatf("error completions of %s and %s left in cycles %0d and %0d, waiting for the ordered walk (cycle %0d)",
                           arrivals[1].describe(), arrivals[3].describe(), arrivals[1].end_cycle,
                           arrivals[3].end_cycle, walk_end));
    $display("fence walk of 64 ordered requests ended in cycle %0d; arrivals ended in cycles %0d %0d %0d %0d %0d", walk_end,
             arrivals[0].end_cycle, arrivals[1].end_cycle, arrivals[2].end_cycle, arrivals[3].end_cycle,
             arrivals[4].end_cycle);

    // a dropped ordered completion of a fenced port is not unexpected
    egress_mode[port] = 0;
    link_restore(port);
    #(CONFIG_DELAY + 20.0);
    apb_read(ADDRESS_UNEXPECTED, unexpected_now);
    if (unexpected_now !== unexpected_base)
      model.fail($sformatf("UNEXPECTED went from %0d to %0d over a fence whose only dropped completion was an ordered one",
                           unexpected_base, unexpected_now));
    traffic(port, 30, 25, 25, 20);
    cycles(300);
    drain(3000, "after the fence walk");
  endtask

  function automatic int issued_live(input int port);
    int count = 0;
    foreach (model.live[serial]) begin
      if (model.live[serial].port == port && model.live[serial].state == REQUEST_ISSUED)
        count++;
    end
    return count;
  endfunction

  // a fence ends once its conditions hold, although its port presents an ordered read in every cycle
  task automatic fence_end_under_requests(input bit by_enable, input string what);
    int port = 1;
    int fell;
    int start;
    int refused_from;
    int issued_before;
    string condition = by_enable ? "CTRL.port_enable[1] returned to 1" : "link_up[1] rose";
    traffic(port, 0, 1, 0, 0);
    cycles(100);
    fell = cycle;
    if (by_enable)
      set_ctrl(4'b1101);
    else
      link_down(port);
    cycles(30);
    fabric.enabled[port] = 0;
    fabric.forget_port(port);
    start = cycle;
    while (issued_live(port) > 0 && cycle - start < 2000)
      @(posedge clk);
    if (issued_live(port) > 0)
      model.fail($sformatf("%s: %0d tags of port %0d still outstanding 2000 cycles into its fence", what,
                           issued_live(port), port));
    while (cycle - fell < 300)
      @(posedge clk);
    fabric.enabled[port] = 1;
    refused_from = model.count_generated;
    issued_before = model.issue_count[port];

    // every tag is free, so the fence can end once the link is up or the port enabled
    if (by_enable) begin
      model.fence_set(port, PORT_UNSURE);
      ctrl_value = 4'b1111;
      apb_write(ADDRESS_CTRL, 32'h0000000F);
      // the write takes effect in the core within 16 pclk periods
      #(16.0 * PCLK_PERIOD);
    end else begin
      off_edge(0.59);
      link_up[port] = 1'b1;
      model.fence_set(port, PORT_UNSURE);
    end
    start = cycle;
    while (model.issue_count[port] == issued_before && cycle - start < FENCE_END_BOUND)
      @(posedge clk);
    if (model.issue_count[port] == issued_before) begin
      model.fail($sformatf("%s: port %0d still fenced %0d cycles after %s with every tag free, while req%0d presents an ordered read in every cycle (%0d generated completions meanwhile)",
                           what, port, cycle - start, condition, port, model.count_generated - refused_from));
    end else begin
      $display("%s: first ordered request issued %0d cycles after the end conditions held", what, cycle - start);
      issued_before = model.issue_count[port];
      cycles(200);
      if (model.issue_count[port] - issued_before < 50)
        model.fail($sformatf("%s: only %0d ordered requests of port %0d issued in the 200 cycles after its fence ended", what,
                             model.issue_count[port] - issued_before, port));
    end
    traffic_stop();
    while (request_queue[port].size() > 0 || presenting_request[port])
      @(posedge clk);
    wait_unfenced(port, what);
    drain(2000, what);
  endtask

  task automatic test_fence_end_traffic();
    fabric.delay_low = 4;
    fabric.delay_high = 16;
    fabric.error_percent = 0;
    fabric.split_percent = 0;
    fence_end_under_requests(0, "fence end at link up under sustained requests");
    fence_end_under_requests(1, "fence end at port enable under sustained requests");
    check_counters("fence end under sustained requests");
  endtask

  // posted writes and ordered requests pass a UIO read that waits for a tag
  task automatic test_posted_behind_uio();
    ctu_request fill[$];
    ctu_request uio;
    ctu_request posted[$];
    ctu_request ordered;
    int issued = 0;
    int start;
    bit done;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int i = 0; i < 3 * 360; i++) begin
      fill.push_back(send(i % 3, KIND_UIO_READ, ANSWER_HOLD));
      fill[i].carries_data = 0;
    end
    wait_allocation_stops(fill, "UIO tags taken by ports 0 to 2");
    foreach (fill[i]) begin
      if (fill[i].state == REQUEST_ISSUED)
        issued++;
    end
    if (issued < 1024 - 16)
      model.fail($sformatf("allocation stopped at %0d UIO tags of ports 0 to 2, so a bank still offers UIO tags", issued));

    // port 3 has no UIO write outstanding
    uio = send(3, KIND_UIO_READ, ANSWER_HOLD);
    uio.carries_data = 0;
    for (int i = 0; i < 6; i++)
      posted.push_back(send(3, KIND_POSTED));
    ordered = send(3, KIND_ORDERED);
    wait_state(ordered, REQUEST_PENDING, 100, "ordered read behind a UIO read that waits for a tag");
    start = cycle;
    do begin
      @(posedge clk);
      done = ordered.state >= REQUEST_ISSUED;
      foreach (posted[i])
        done &= posted[i].state == REQUEST_ENDED;
    end while (!done && cycle - start < POSTED_RELEASE_BOUND);
    foreach (posted[i]) begin
      if (posted[i].state != REQUEST_ENDED)
        model.fail($sformatf("%s accepted in cycle %0d still queued %0d cycles after the last request of port 3, behind %s that waits for a UIO tag",
                             posted[i].describe(), posted[i].accept_cycle, cycle - start, uio.describe()));
    end
    if (ordered.state < REQUEST_ISSUED)
      model.fail($sformatf("%s accepted in cycle %0d not issued %0d cycles later, behind %s that waits for a UIO tag",
                           ordered.describe(), ordered.accept_cycle, cycle - start, uio.describe()));
    if (uio.state != REQUEST_PENDING)
      model.fail($sformatf("%s took tag %h while no bank had four free UIO tags", uio.describe(), uio.tag));

    uio.answer = ANSWER_NORMAL;
    foreach (fill[i]) begin
      if (fill[i].state != REQUEST_ISSUED)
        fill[i].answer = ANSWER_NORMAL;
    end
    fabric.release_all(1, 30);
    foreach (fill[i])
      wait_ended(fill[i], END_COMPLETION, 3000, "UIO reads once the tags are answered");
    wait_ended(uio, END_COMPLETION, 500, "UIO read that waited for a tag");
    drain(2000, "posted writes behind a UIO read that waits for a tag");
    check_counters("posted writes behind a UIO read that waits for a tag");
  endtask

  // The other three ports hold UIO reads until no bank keeps four free UIO tags. One bank, never the one avoided,
  // then answers their reads until none of them waits and eight more, so that it alone offers UIO tags. Reads that
  // the port already holds count among the tags in use.
  task automatic uio_bank_alone(input int port, input int avoid, ref ctu_request fill[$], output int bank,
                                input string what);
    int fillers[$];
    ctu_request in_bank[$];
    int per_bank [4];
    int first_bank;
    int released = 0;
    int waiting;
    for (int q = 0; q < 4; q++)
      if (q != port)
        fillers.push_back(q);

    // the other three ports hold UIO reads until no bank keeps four free UIO tags
    for (int i = 0; i < 3 * 360; i++) begin
      ctu_request read = send(fillers[i % 3], KIND_UIO_READ, ANSWER_HOLD);
      read.header[105:96] = 10'd128;
      read.carries_data = 0;
      fill.push_back(read);
    end
    wait_allocation_stops(fill, {what, ": UIO tags taken by three ports"});
    for (int b = 0; b < 4; b++)
      per_bank[b] = 0;
    foreach (fill[i])
      if (fill[i].state == REQUEST_ISSUED)
        per_bank[fill[i].tag[9:8]]++;
    for (int b = 0; b < 4; b++) begin
      if (per_bank[b] < 253)
        model.fail($sformatf("%s: allocation stopped with %0d UIO tags of bank %0d in use", what, per_bank[b], b));
    end

    // the bank that holds most, one of them at random
    first_bank = random.range(0, 3);
    bank = -1;
    for (int k = 0; k < 4; k++) begin
      int b = (first_bank + k) % 4;
      if (b != avoid && (bank < 0 || per_bank[b] > per_bank[bank]))
        bank = b;
    end
    aim_ordered(port, bank);

    // that bank answers reads until none of the three ports waits for a tag, then eight more
    foreach (fill[i])
      if (fill[i].state == REQUEST_ISSUED && fill[i].tag[9:8] == 2'(bank) && fill[i].port != port)
        in_bank.push_back(fill[i]);
    for (int round = 0; round < 16; round++) begin
      waiting = 0;
      foreach (fill[i])
        if (fill[i].state < REQUEST_ISSUED)
          waiting++;
      if (waiting == 0)
        break;
      repeat (waiting) begin
        fabric.release_held(in_bank[released], 0);
        released++;
      end
      wait_allocation_stops(fill, $sformatf("%s: UIO reads moved into bank %0d", what, bank));
    end
    repeat (8) begin
      fabric.release_held(in_bank[released], 0);
      released++;
    end
    for (int i = 0; i < released; i++)
      wait_ended(in_bank[i], END_COMPLETION, 300, $sformatf("%s: UIO reads answered in bank %0d", what, bank));
    cycles(20);
    for (int b = 0; b < 4; b++)
      per_bank[b] = 0;
    waiting = 0;
    foreach (fill[i]) begin
      if (fill[i].state == REQUEST_ISSUED)
        per_bank[fill[i].tag[9:8]]++;
      if (fill[i].state < REQUEST_ISSUED)
        waiting++;
    end
    $display("%s: bank %0d holds %0d UIO reads, the others %0d %0d %0d, %0d waiting; port %0d sends", what, bank,
             per_bank[bank], per_bank[(bank + 1) % 4], per_bank[(bank + 2) % 4], per_bank[(bank + 3) % 4], waiting, port);
    if (waiting > 0)
      model.fail($sformatf("%s: %0d UIO reads of three ports still wait for a tag", what, waiting));
    for (int b = 0; b < 4; b++) begin
      if (b != bank && per_bank[b] < 253)
        model.fail($sformatf("%s: bank %0d has %0d UIO tags in use, so it still offers them", what, b, per_bank[b]));
    end
  endtask

  // posted writes and an ordered read pass a UIO read that waits for the one bank with UIO tags, while that
  // bank is taken in pass 1 in every cycle by completions that are not the last
  task automatic test_posted_behind_busy_uio();
    int port = random.range(0, 3);
    int fillers[$];
    ctu_request fill[$];
    ctu_request targets [4][$];
    int pieces [4][$];
    int next [4];
    int bank;
    ctu_request uio;
    ctu_request posted[$];
    ctu_request ordered;
    int start = -1;
    int completions_before = 0;
    int completions_during = 0;
    int last_posted = 0;
    bit done = 0;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int q = 0; q < 4; q++)
      if (q != port)
        fillers.push_back(q);

    uio_bank_alone(port, -1, fill, bank, "busy UIO bank");

    // completions of one double word for the held reads in the busy bank, none of them the last
    foreach (fill[i]) begin
      if (fill[i].state == REQUEST_ISSUED && fill[i].tag[9:8] == 2'(bank)) begin
        fabric.forget_request(fill[i]);
        targets[fill[i].port].push_back(fill[i]);
        pieces[fill[i].port].push_back(0);
      end
    end
    foreach (fillers[k]) begin
      next[fillers[k]] = 0;
      if (targets[fillers[k]].size() == 0)
        model.fail($sformatf("busy UIO bank: port %0d holds no UIO read in bank %0d", fillers[k], bank));
    end
    for (int step = 0; !done && (start < 0 || cycle - start <= BUSY_RELEASE_BOUND); step++) begin
      foreach (fillers[k]) begin
        int q = fillers[k];
        while (targets[q].size() > 0 && fabric.ready[q].size() < 4) begin
          int i = next[q];
          fabric.ready[q].push_back(model.make_completion(q, targets[q][i].tag, targets[q][i], 1,
                                                          4 * (128 - pieces[q][i]), 0));
          pieces[q][i]++;
          next[q] = (i + 1) % targets[q].size();
        end
      end

      // a burst from a port with no UIO write outstanding
      if (step == 100) begin
        uio = send(port, KIND_UIO_READ);
        uio.carries_data = 0;
        for (int i = 0; i < 6; i++)
          posted.push_back(send(port, KIND_POSTED));
        ordered = send(port, KIND_ORDERED);
        start = cycle;
        foreach (fillers[k])
          completions_before += accepted_completions[fillers[k]];
      end
      @(posedge clk);
      if (start >= 0) begin
        done = ordered.state >= REQUEST_ISSUED;
        foreach (posted[i])
          done &= posted[i].state == REQUEST_ENDED;
      end
    end

    foreach (fillers[k])
      completions_during += accepted_completions[fillers[k]];
    completions_during -= completions_before;
    foreach (posted[i]) begin
      if (posted[i].state != REQUEST_ENDED)
        model.fail($sformatf("%s accepted in cycle %0d still queued %0d cycles after port %0d sent it, behind %s that waits for bank %0d",
                             posted[i].describe(), posted[i].accept_cycle, cycle - start, port, uio.describe(), bank));
      else if (posted[i].end_cycle > last_posted)
        last_posted = posted[i].end_cycle;
    end
    if (ordered.state < REQUEST_ISSUED)
      model.fail($sformatf("%s accepted in cycle %0d not issued %0d cycles after port %0d sent it, behind %s that waits for bank %0d",
                           ordered.describe(), ordered.accept_cycle, cycle - start, port, uio.describe(), bank));
    else
      $display("busy UIO bank: the last posted write left %0d cycles and %s %0d cycles after port %0d sent them, while %s was %s",
               last_posted - start, ordered.describe(), ordered.issue_cycle - start, port, uio.describe(),
               uio.state.name());
    $display("busy UIO bank: %0d completions for bank %0d taken in %0d cycles", completions_during, bank, cycle - start);
    if (4 * completions_during < 3 * (cycle - start))
      model.fail($sformatf("busy UIO bank: only %0d completions for bank %0d taken in %0d cycles while port %0d's requests passed",
                           completions_during, bank, cycle - start, port));

    // the last piece of every read in the busy bank, then the rest answered
    foreach (fillers[k]) begin
      int q = fillers[k];
      foreach (targets[q][i])
        fabric.ready[q].push_back(model.make_completion(q, targets[q][i].tag, targets[q][i], 128 - pieces[q][i],
                                                        4 * (128 - pieces[q][i]), 0));
    end
    fabric.release_all(1, 30);
    foreach (fill[i])
      wait_ended(fill[i], END_COMPLETION, 3000, "UIO reads once the busy bank is free");
    wait_ended(uio, END_COMPLETION, 500, "UIO read that waited for the busy bank");
    wait_ended(ordered, END_COMPLETION, 500, "ordered read behind a UIO read that waited for the busy bank");
    drain(2000, "posted writes behind a UIO read that waits for a busy bank");
    check_counters("posted writes behind a UIO read that waits for a busy bank");
  endtask

  // Posted writes and an ordered read pass a UIO read that waits for the one bank with UIO tags, while that bank is
  // free in pass 1 and the other ports' posted releases rank ahead of the UIO read in pass 2. The port's completions
  // win every other cycle, so it offers its flexible item in alternate cycles, and the other ports release a posted
  // write every two cycles. Whether one of them ranks ahead of the port in each of its turns depends on the phase of
  // the pass-2 port rotation, which the ports do not show, so four rounds start the other ports' writes and the
  // port's requests in each pair of cycle parities.
  task automatic test_posted_behind_outranked_uio();
    int port = random.range(0, 3);
    int fillers[$];
    ctu_request fill[$];
    ctu_request target;
    int pieces = 0;
    int bank;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int q = 0; q < 4; q++)
      if (q != port)
        fillers.push_back(q);

    // long reads of the port, one of them answered a double word at a time
    for (int i = 0; i < 8; i++) begin
      ctu_request read = send(port, KIND_UIO_READ, ANSWER_HOLD);
      read.header[105:96] = 10'd1023;
      read.carries_data = 0;
      fill.push_back(read);
    end
    foreach (fill[i])
      wait_state(fill[i], REQUEST_ISSUED, 300, "outranked UIO read: reads of the port");
    target = fill[0];
    fabric.forget_request(target);
    uio_bank_alone(port, target.tag[9:8], fill, bank, "outranked UIO read");

    for (int round = 0; round < 4; round++) begin
      ctu_request uio;
      ctu_request posted[$];
      ctu_request ordered;
      int start = -1;
      int left_before = 0;
      int left_during = 0;
      int last_posted = 0;
      bit done = 0;
      aim_ordered(port, bank);
      while (cycle % 2 != round / 2)
        @(posedge clk);

      // posted writes of the other ports, and completions of one double word that are not the last
      foreach (fillers[k])
        traffic(fillers[k], 1, 0, 0, 0);
      for (int step = 0; !done && (start < 0 || cycle - start <= OUTRANKED_RELEASE_BOUND); step++) begin
        while (fabric.ready[port].size() < 4) begin
          fabric.ready[port].push_back(model.make_completion(port, target.tag, target, 1, 4 * (1023 - pieces), 0));
          pieces++;
        end

        // a burst from a port with no UIO write outstanding
        if (step == 60 + round % 2) begin
          uio = send(port, KIND_UIO_READ);
          uio.carries_data = 0;
          for (int i = 0; i < 6; i++)
            posted.push_back(send(port, KIND_POSTED));
          ordered = send(port, KIND_ORDERED);
          start = cycle;
          foreach (fillers[k])
            left_before += model.count_left[fillers[k]];
        end
        @(posedge clk);
        if (start >= 0) begin
          done = ordered.state >= REQUEST_ISSUED;
          foreach (posted[i])
            done &= posted[i].state == REQUEST_ENDED;
        end
      end

      foreach (fillers[k])
        left_during += model.count_left[fillers[k]];
      left_during -= left_before;
      foreach (posted[i]) begin
        if (posted[i].state != REQUEST_ENDED)
          model.fail($sformatf("outranked UIO read, round %0d: %s accepted in cycle %0d still queued %0d cycles after port %0d sent it, behind %s that waits for bank %0d while the other ports' posted writes take it",
                               round, posted[i].describe(), posted[i].accept_cycle, cycle - start, port, uio.describe(),
                               bank));
        else if (posted[i].end_cycle > last_posted)
          last_posted = posted[i].end_cycle;
      end
      if (ordered.state < REQUEST_ISSUED)
        model.fail($sformatf("outranked UIO read, round %0d: %s accepted in cycle %0d not issued %0d cycles after port %0d sent it, behind %s that waits for bank %0d while the other ports' posted writes take it",
                             round, ordered.describe(), ordered.accept_cycle, cycle - start, port, uio.describe(), bank));
      else
        $display("outranked UIO read, round %0d: the last posted write left %0d cycles and %s %0d cycles after port %0d sent them, while %s was %s",
                 round, last_posted - start, ordered.describe(), ordered.issue_cycle - start, port, uio.describe(),
                 uio.state.name());

      // the other ports keep at least 1.2 of their 1.5 posted writes a cycle
      $display("outranked UIO read, round %0d: %0d posted writes of the other ports left in %0d cycles", round,
               left_during, cycle - start);
      if (5 * left_during < 6 * (cycle - start))
        model.fail($sformatf("outranked UIO read, round %0d: only %0d posted writes of the other ports left in %0d cycles while port %0d's requests passed",
                             round, left_during, cycle - start, port));

      // the other ports stop, and the port's requests leave
      traffic_stop();
      wait_ended(uio, END_COMPLETION, 500, "outranked UIO read, once the other ports stop");
      foreach (posted[i])
        wait_ended(posted[i], END_LEFT, 500, "posted writes behind an outranked UIO read, once the other ports stop");
      wait_ended(ordered, END_COMPLETION, 500, "ordered read behind an outranked UIO read, once the other ports stop");
      foreach (fillers[k]) begin
        int q = fillers[k];
        while (request_queue[q].size() > 0 || presenting_request[q] || model.posted_queue[q].size() > 0)
          @(posedge clk);
      end
      cycles(20);
    end

    // the last piece of the port's read, then the rest answered
    fabric.ready[port].push_back(model.make_completion(port, target.tag, target, 1023 - pieces, 4 * (1023 - pieces), 0));
    fabric.release_all(1, 30);
    foreach (fill[i])
      wait_ended(fill[i], END_COMPLETION, 3000, "UIO reads once the outranked UIO read has passed");
    drain(2000, "posted writes behind an outranked UIO read");
    check_counters("posted writes behind an outranked UIO read");
  endtask

  // rst_n alone, long enough after the configuration that it counts as a reset of the core alone
  task automatic core_reset_alone(input string what);
    realtime released;
    off_edge(0.43);
    core_reset_assert();
    while ($realtime - core_reset_at < RESET_LENGTH)
      #0.1;
    fences_from_configuration();
    rst_n = 1'b1;
    released = $realtime;
    wait_readys(released, what);
    #(40.0 * PCLK_PERIOD);
  endtask

  // a completion held by the fabric across two core resets meets a new request on the same tag
  task automatic stale_after_core_resets(input int kind, input string what);
    ctu_request first;
    ctu_request second;
    ctu_completion stale;
    int start;
    core_reset_alone(what);
    first = send(0, kind, ANSWER_HOLD);
    first.header[105:96] = 10'd1;
    first.carries_data = 0;
    wait_state(first, REQUEST_ISSUED, 200, what);
    fabric.forget_request(first);
    core_reset_alone(what);
    core_reset_alone(what);
    second = send(0, kind, ANSWER_HOLD);
    second.header[105:96] = 10'd1;
    second.carries_data = 0;
    wait_state(second, REQUEST_ISSUED, 200, what);
    $display("%s: %s took tag %h before two core resets, %s takes %h after them", what, first.describe(), first.tag,
             second.describe(), second.tag);
    stale = model.make_completion(0, first.tag, first, 1, 4, 0);
    fabric.schedule(0, stale, cycle + 2);
    start = cycle;
    while (!stale.accepted && cycle - start < 100)
      @(posedge clk);
    cycles(30);
    if (!stale.accepted)
      model.fail($sformatf("%s: cpl0 never took the completion of %s", what, first.describe()));
    if (stale.restored)
      model.fail($sformatf("%s: completion %0d of %s, issued with tag %h before two core resets, left on egr0 for %s on tag %h",
                           what, stale.serial, first.describe(), first.tag, second.describe(), second.tag));
    fabric.release_held(second, 2);
    wait_ended(second, END_COMPLETION, 200, what);
    check_counters(what);
  endtask

  task automatic test_stale_completion();
    fabric.delay_low = 4;
    fabric.delay_high = 12;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    #(40.0 * PCLK_PERIOD);
    stale_after_core_resets(KIND_UIO_READ, "UIO completion across two core resets");
    stale_after_core_resets(KIND_ORDERED, "ordered completion across two core resets");
  endtask

  // unanswered requests keep every tag expiring; each must still end within the bound
  // a port that offers its fixed-target item only in every other cycle, against two ports that send
  // completions for the same bank in every cycle, still gets its timeout error completion out
  task automatic test_timeout_fairness();
    ctu_request victim;
    int period = 20;
    int injected = 0;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    aim_ordered(1, 2);
    set_timeout(period);
    victim = send(1, KIND_ORDERED, ANSWER_NEVER);
    wait_state(victim, REQUEST_ISSUED, 200, "timeout fairness");
    while (victim.state != REQUEST_ENDED && cycle - victim.issue_cycle <= 3 * period + LONE_EXPIRY_QUEUEING) begin
      for (int p = 0; p < 3; p += 2)
        while (fabric.ready[p].size() < 4) begin
          void'(inject(p, 14'h0600 | 14'(200 + injected % 50)));
          injected++;
        end
      while (request_queue[1].size() < 2)
        void'(send(1, KIND_UIO_READ));
      @(posedge clk);
    end
    if (victim.state != REQUEST_ENDED)
      model.fail($sformatf("timeout fairness: %s issued in cycle %0d still open %0d cycles later at TIMEOUT %0d, while ports 0 and 2 sent completions for bank 2 in every cycle",
                           victim.describe(), victim.issue_cycle, cycle - victim.issue_cycle, period));
    else
      $display("timeout fairness: %s ended %0d cycles after issue", victim.describe(), victim.end_cycle - victim.issue_cycle);
    for (int p = 0; p < 3; p += 2)
      fabric.ready[p].delete();
    request_queue[1].delete();
    wait_ended(victim, END_ERROR, 2000, "timeout fairness after the load");
    drain(3000, "timeout fairness");
    set_timeout(0);
  endtask

  task automatic test_expiry_starvation();
    int period = 200;
    ctu_request open[$];
    ctu_request kept[$];
    bit ordered_next [4] = '{0, 1, 0, 1};
    int late = 0;
    int worst = 0;
    ctu_request worst_request = null;
    set_timeout(period);
    for (int step = 0; step < EXPIRY_BOUND + 1000 && late == 0; step++) begin
      for (int p = 0; p < 4; p++) begin
        while (request_queue[p].size() < 2) begin
          ctu_request request = send(p, ordered_next[p] ? KIND_ORDERED : KIND_UIO_READ, ANSWER_NEVER);
          request.carries_data = 0;
          ordered_next[p] = !ordered_next[p];
          open.push_back(request);
        end
      end
      @(posedge clk);
      if (step % 32 == 0) begin
        kept.delete();
        foreach (open[i]) begin
          if (open[i].state == REQUEST_ENDED)
            continue;
          kept.push_back(open[i]);
          if (open[i].state == REQUEST_ISSUED && cycle - open[i].issue_cycle > EXPIRY_BOUND) begin
            if (late == 0)
              model.fail($sformatf("%s issued in cycle %0d on tag %h still open %0d cycles later, at TIMEOUT %0d with every request unanswered",
                                   open[i].describe(), open[i].issue_cycle, open[i].tag, cycle - open[i].issue_cycle, period));
            late++;
          end
        end
        open = kept;
      end
    end

    // the rest end once the traffic stops
    for (int p = 0; p < 4; p++)
      request_queue[p].delete();
    while (presenting_request[0] || presenting_request[1] || presenting_request[2] || presenting_request[3])
      @(posedge clk);
    foreach (open[i]) begin
      if (open[i].state != REQUEST_NEW)
        wait_ended(open[i], END_ERROR, 2 * EXPIRY_BOUND, "expiry after sustained expiries");
    end
    foreach (open[i]) begin
      if (open[i].issue_cycle >= 0 && open[i].end_cycle - open[i].issue_cycle > worst) begin
        worst = open[i].end_cycle - open[i].issue_cycle;
        worst_request = open[i];
      end
    end
    if (worst_request != null)
      $display("expiry starvation: longest open request %s, %0d cycles", worst_request.describe(), worst);
    if (late == 0 && worst > EXPIRY_BOUND)
      model.fail($sformatf("%s issued in cycle %0d on tag %h ended %0d cycles later, at TIMEOUT %0d with every request unanswered",
                           worst_request.describe(), worst_request.issue_cycle, worst_request.tag, worst, period));
    drain(2000, "expiry starvation");
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout & 32'hFFFF, "TIMEOUTS after sustained expiries");
    set_timeout(0);
    check_counters("expiry starvation");
  endtask

  // two writes to ECC_INJECT for one bank arm two injections, each read twice
  task automatic injections_twice(input int bank, input realtime spacing, input string what);
    ctu_request reads [2];
    logic [31:0] corrected;
    aim_ordered(0, bank);
    aim_ordered(1, bank);
    apb_write(ADDRESS_ECC_INJECT, (bank << 4) | 1);
    #(spacing);
    apb_write(ADDRESS_ECC_INJECT, (bank << 4) | 1);
    config_settle();
    for (int p = 0; p < 2; p++) begin
      reads[p] = send(p, KIND_ORDERED, ANSWER_HOLD);
      wait_state(reads[p], REQUEST_ISSUED, 200, what);
      if (reads[p].tag[9:8] != 2'(bank))
        model.fail($sformatf("%s: %s went to bank %0d, not %0d", what, reads[p].describe(), reads[p].tag[9:8], bank));
    end
    for (int p = 0; p < 2; p++) begin
      fabric.forget_request(reads[p]);
      fabric.schedule(p, model.make_completion(p, reads[p].tag, reads[p], 1, 8, 0), cycle + 2);
      fabric.schedule(p, model.make_completion(p, reads[p].tag, reads[p], 1, 4, 0), cycle + 6);
    end
    foreach (reads[i])
      wait_ended(reads[i], END_COMPLETION, 200, what);
    #(CONFIG_DELAY + 20.0);
    apb_read(ADDRESS_ECC_CORRECTED, corrected);
    if (corrected - expected_corrected != 4) begin
      model.fail($sformatf("%s: ECC_CORRECTED rose by %0d over two allocations in bank %0d, each read twice after two injections; 4 expected",
                           what, corrected - expected_corrected, bank));
      expected_corrected = corrected;
    end else begin
      expected_corrected += 4;
    end
    check_counters(what);
  endtask

  task automatic test_ecc_inject_twice();
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.error_percent = 0;
    fabric.split_percent = 0;
    injections_twice(2, 0.0, "two ECC_INJECT writes back to back");
    injections_twice(3, 16.0 * PCLK_PERIOD, "two ECC_INJECT writes 16 pclk periods apart");
  endtask

  // readys and egress valids fall with rst_n, before the next rising edge of clk samples them
  task automatic test_reset_outputs();
    real fractions [3] = '{0.2, 0.5, 0.8};
    realtime released;
    fabric.delay_low = 4;
    fabric.delay_high = 16;
    foreach (fractions[i]) begin
      int edges;
      int start;
      bit reported = 0;
      for (int p = 0; p < 4; p++)
        traffic(p, 30, 25, 25, 20);
      cycles(300);
      start = cycle;
      do
        @(posedge clk);
      while (!(req_ready === 4'hF && cpl_ready === 4'hF && egr_valid !== 4'd0) && cycle - start < 200);
      #(clk_period * fractions[i]);
      traffic_stop();
      core_reset_assert();
      edges = cycle;
      while (cycle - edges < 3) begin
        #(clk_period / 16.0);
        if (!reported && (req_ready !== 4'd0 || cpl_ready !== 4'd0 || egr_valid !== 4'd0)) begin
          reported = 1;
          model.fail($sformatf("rst_n asserted at %0.2f of a clk cycle: %0.3f ns later, %s rising edge of clk, req ready %b, cpl ready %b, egr valid %b",
                               fractions[i], $realtime - core_reset_at,
                               cycle == edges ? "before the first" : $sformatf("after rising edge %0d", cycle - edges),
                               req_ready, cpl_ready, egr_valid));
        end
      end
      while ($realtime - core_reset_at < RESET_LENGTH)
        #0.1;
      fences_from_configuration();
      rst_n = 1'b1;
      released = $realtime;
      wait_readys(released, $sformatf("core reset at %0.2f of a clk cycle", fractions[i]));
    end
    for (int p = 0; p < 4; p++)
      traffic(p, 30, 25, 25, 20);
    cycles(300);
    drain(3000, "after core resets in mid-cycle");
    check_counters("core resets in mid-cycle");
  endtask

  // a stalled port's expired tag is reported once, so its bank goes on to report another port's tag
  task automatic test_expiry_report_once();
    int period = 100;
    ctu_request stalled;
    ctu_request other;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    aim_ordered(0, 0);
    aim_ordered(1, 0);
    set_timeout(period);
    stalled = send(0, KIND_ORDERED, ANSWER_NEVER);
    wait_state(stalled, REQUEST_ISSUED, 200, "expiry report once");

    // posted writes take every egress credit of port 0, so its timeout item waits in the top
    egress_mode[0] = 2;
    for (int i = 0; i < 16; i++)
      void'(send(0, KIND_POSTED));
    cycles(period + period / 2);
    other = send(1, KIND_ORDERED, ANSWER_NEVER);
    wait_state(other, REQUEST_ISSUED, 200, "expiry report once");
    if (stalled.tag[9:8] != 2'd0 || other.tag[9:8] != 2'd0)
      model.fail($sformatf("expiry report once: tags %h and %h are not both in bank 0", stalled.tag, other.tag));
    wait_ended(other, END_ERROR, 3 * period + LONE_EXPIRY_QUEUEING,
               "expiry report once: port 1's tag in bank 0 while port 0's expired tag waits behind its stalled egress");
    if (other.state == REQUEST_ENDED)
      $display("expiry report once: %s ended %0d cycles after issue, with egr0 stalled", other.describe(),
               other.end_cycle - other.issue_cycle);
    if (stalled.state == REQUEST_ENDED)
      model.fail($sformatf("expiry report once: %s ended while egr0_ready was low", stalled.describe()));
    egress_mode[0] = 0;
    wait_ended(stalled, END_ERROR, 500, "expiry report once, egress released");
    drain(2000, "expiry report once");
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout & 32'hFFFF, "TIMEOUTS after a report behind a stall");
    set_timeout(0);
    check_counters("expiry report once");
  endtask

  // Bank 0's expiry scan meets port 1's ordered tags (index 64 on) behind its stalled egress while port 0's
  // tag at index 0 and port 2's at index 128 expire, and port 0's egress stalls too. Port 2's tag must end
  // by the time port 1's egress has been released; since the stalled ports' reports no longer hold the
  // bank, it ends before the release.
  task automatic test_expiry_round_robin();
    int period = 100;
    ctu_request held[$];
    ctu_request answered[$];
    ctu_request lower[$];
    ctu_request later;
    int released;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    aim_ordered(1, 0);
    set_timeout(period);

    // port 1 keeps four unanswered tags in bank 0, and its egress stalls
    for (int i = 0; i < 13; i++) begin
      ctu_request request = send(1, KIND_ORDERED, i % 4 == 0 ? ANSWER_NEVER : ANSWER_NORMAL);
      request.carries_data = 0;
      if (i % 4 == 0)
        held.push_back(request);
      else
        answered.push_back(request);
    end
    foreach (held[i])
      wait_state(held[i], REQUEST_ISSUED, 300, "expiry round robin");
    foreach (answered[i])
      wait_ended(answered[i], END_COMPLETION, 300, "expiry round robin");
    egress_mode[1] = 2;
    for (int i = 0; i < 16; i++)
      void'(send(1, KIND_POSTED));
    cycles(period + period / 2);

    // a period later port 0 takes a tag in every bank and port 2 one in bank 0, then port 0 stalls
    aim_ordered(0, 0);
    aim_ordered(2, 0);
    for (int i = 0; i < 4; i++) begin
      lower.push_back(send(0, KIND_ORDERED, ANSWER_NEVER));
      lower[i].carries_data = 0;
    end
    later = send(2, KIND_ORDERED, ANSWER_NEVER);
    later.carries_data = 0;
    foreach (lower[i])
      wait_state(lower[i], REQUEST_ISSUED, 300, "expiry round robin");
    wait_state(later, REQUEST_ISSUED, 300, "expiry round robin");
    foreach (held[i]) begin
      if (held[i].tag[9:8] != 2'd0 || held[i].tag[7:4] != 4'd4)
        model.fail($sformatf("expiry round robin: %s took tag %h, not bank 0 index 64 to 79", held[i].describe(),
                             held[i].tag));
    end
    if (lower[0].tag[9:8] != 2'd0 || lower[0].tag[7:4] != 4'd0 || later.tag[9:8] != 2'd0 || later.tag[7:4] != 4'd8)
      model.fail($sformatf("expiry round robin: tags %h and %h are not bank 0 index 0 to 15 and 128 to 143",
                           lower[0].tag, later.tag));
    egress_mode[0] = 2;
    for (int i = 0; i < 16; i++)
      void'(send(0, KIND_POSTED));
    cycles(3 * period + 100);

    egress_mode[1] = 0;
    released = cycle;
    wait_ended(later, END_ERROR, LONE_EXPIRY_QUEUEING,
               "expiry round robin: port 2's tag 128 after port 1's tags in bank 0, with egr0 stalled");
    if (later.state == REQUEST_ENDED)
      $display("expiry round robin: %s on tag %h ended %0d cycles after egr1 was released, with egr0 stalled",
               later.describe(), later.tag, later.end_cycle - released);
    foreach (lower[i]) begin
      if (lower[i].state == REQUEST_ENDED)
        model.fail($sformatf("expiry round robin: %s ended while egr0_ready was low", lower[i].describe()));
    end
    egress_mode[0] = 0;
    foreach (held[i])
      wait_ended(held[i], END_ERROR, 500, "expiry round robin, port 1 released");
    foreach (lower[i])
      wait_ended(lower[i], END_ERROR, 500, "expiry round robin, port 0 released");
    drain(2000, "expiry round robin");
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout & 32'hFFFF, "TIMEOUTS after the round robin");
    set_timeout(0);
    check_counters("expiry round robin");
  endtask

  // Every ordered index of bank 0 in turn holds an expired tag of a port whose egress is stalled. Each round three
  // ports hold two such tags each, which their two-entry timeout queues take without holding the bank, and the
  // fourth port's UIO tag in bank 0 must still time out.
  task automatic test_expiry_report_range();
    int period = 32;
    bit covered [256];
    int count = 0;
    int rounds = 0;
    int longest = 0;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int p = 0; p < 4; p++)
      aim_ordered(p, 0);
    set_timeout(period);
    for (int round = 0; round < 48 && count < 256; round++) begin
      int checked_port = round % 4;
      bit stalling [4];
      ctu_request stalled[$];
      ctu_request answered[$];
      ctu_request posted[$];
      ctu_request checked[$];
      int last_issue = 0;
      string indices = "";

      // the next two bank 0 slots of each other port, with its ring positions in banks 1 to 3 answered
      for (int p = 0; p < 4; p++) begin
        stalling[p] = 0;
        for (int slot = 0; slot < 64; slot++)
          if (p != checked_port && !covered[64 * p + slot])
            stalling[p] = 1;
        if (!stalling[p])
          continue;
        for (int i = 0; i < 8; i++) begin
          ctu_request request = send(p, KIND_ORDERED, i % 4 == 0 ? ANSWER_NEVER : ANSWER_NORMAL);
          request.carries_data = 0;
          if (i % 4 == 0)
            stalled.push_back(request);
          else
            answered.push_back(request);
        end
      end
      foreach (stalled[i])
        wait_state(stalled[i], REQUEST_ISSUED, 300, "expiry report range");
      foreach (answered[i])
        wait_ended(answered[i], END_COMPLETION, 300, "expiry report range");

      // posted writes take every egress credit before the tags expire
      for (int p = 0; p < 4; p++) begin
        if (!stalling[p])
          continue;
        egress_mode[p] = 2;
        for (int i = 0; i < 10; i++)
          posted.push_back(send(p, KIND_POSTED));
      end
      foreach (stalled[i]) begin
        if (stalled[i].tag[10:8] != 3'd0)
          model.fail($sformatf("expiry report range: %s took tag %h, not an ordered tag of bank 0", stalled[i].describe(),
                               stalled[i].tag));
        if (stalled[i].issue_cycle > last_issue)
          last_issue = stalled[i].issue_cycle;
        indices = {indices, i == 0 ? "" : ", ", $sformatf("%0d", stalled[i].tag[7:0])};
      end

      // the checked tag expires at least a period after the stalled ones
      while (cycle < last_issue + 2 * period)
        @(posedge clk);
      for (int attempt = 0; attempt < 4 && (checked.size() == 0 || checked[$].tag[9:8] != 2'd0); attempt++) begin
        ctu_request request = send(checked_port, KIND_UIO_READ, ANSWER_NEVER);
        request.carries_data = 0;
        checked.push_back(request);
        wait_state(request, REQUEST_ISSUED, 200, "expiry report range");
      end
      if (checked[$].tag[9:8] != 2'd0)
        model.fail($sformatf("expiry report range: no UIO read of port %0d took a tag in bank 0", checked_port));
      wait_ended(checked[$], END_ERROR, 3 * period + LONE_EXPIRY_QUEUEING,
                 $sformatf("expiry report range: port %0d's UIO tag in bank 0 while the other ports' expired tags at index %s wait behind their stalled egress",
                           checked_port, indices));
      if (checked[$].state == REQUEST_ENDED && checked[$].end_cycle - checked[$].issue_cycle > longest)
        longest = checked[$].end_cycle - checked[$].issue_cycle;
      foreach (stalled[i]) begin
        if (stalled[i].state == REQUEST_ENDED)
          model.fail($sformatf("expiry report range: %s ended while egr%0d_ready was low", stalled[i].describe(),
                               stalled[i].port));
      end

      // each stalled error completion leaves behind the posted writes that filled its egress FIFO
      for (int p = 0; p < 4; p++)
        egress_mode[p] = 0;
      foreach (stalled[i])
        wait_ended(stalled[i], END_ERROR, 500, "expiry report range, egress released");
      foreach (posted[i])
        wait_ended(posted[i], END_LEFT, 500, "expiry report range, egress released");
      foreach (checked[i])
        wait_ended(checked[i], END_ERROR, 3 * period + LONE_EXPIRY_QUEUEING, "expiry report range");
      foreach (stalled[i]) begin
        int ahead = 0;
        foreach (posted[k])
          if (posted[k].port == stalled[i].port && posted[k].end_cycle < stalled[i].end_cycle)
            ahead++;
        if (ahead < 8)
          model.fail($sformatf("expiry report range: %s on tag %h left after only %0d posted writes, so its tag did not stay expired behind a full egress FIFO",
                               stalled[i].describe(), stalled[i].tag, ahead));
        if (stalled[i].tag[10:8] == 3'd0 && !covered[stalled[i].tag[7:0]]) begin
          covered[stalled[i].tag[7:0]] = 1;
          count++;
        end
      end
      rounds++;
    end
    $display("expiry report range: %0d ordered indices of bank 0 stalled in %0d rounds, checked UIO tags ended at most %0d cycles after issue",
             count, rounds, longest);
    if (count != 256)
      model.fail($sformatf("expiry report range: %0d of the 256 ordered indices of bank 0 held a stalled expired tag", count));
    drain(2000, "expiry report range");
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout & 32'hFFFF, "TIMEOUTS after the index range");
    set_timeout(0);
    check_counters("expiry report range");
  endtask

  // UIO reads of one port in one bank, which the fabric never answers; reads that another bank takes are answered
  task automatic unanswered_in_bank(input int port, input int bank, input int count, ref ctu_request found[$],
                                    input string what);
    for (int attempt = 0; attempt < 16 && found.size() < count; attempt++) begin
      ctu_request batch[$];
      ctu_request answered[$];
      repeat (4 * (count - found.size())) begin
        batch.push_back(send(port, KIND_UIO_READ, ANSWER_HOLD));
        batch[$].carries_data = 0;
      end
      foreach (batch[i]) begin
        wait_state(batch[i], REQUEST_ISSUED, 300, what);
        if (batch[i].state == REQUEST_ISSUED && batch[i].tag[9:8] == 2'(bank) && found.size() < count) begin
          fabric.forget_request(batch[i]);
          found.push_back(batch[i]);
        end else begin
          fabric.release_held(batch[i], 1);
          answered.push_back(batch[i]);
        end
      end
      foreach (answered[i])
        wait_ended(answered[i], END_COMPLETION, 300, what);
    end
    if (found.size() < count)
      model.fail($sformatf("%s: only %0d of %0d UIO reads of port %0d took a tag in bank %0d", what, found.size(), count,
                           port, bank));
  endtask

  // A port whose egress is stalled holds 16 expired UIO tags in bank 0, and another port's UIO tag there must still
  // time out. The stalled reads are gathered with timeouts off, because the bank that a UIO read takes is the
  // allocator's choice and gathering them can take longer than two periods.
  task automatic test_expiry_stalled_port();
    int period = 40;
    int stalled_port = random.range(0, 3);
    int other_port = (stalled_port + random.range(1, 3)) % 4;
    ctu_request stalled[$];
    ctu_request checked[$];
    int bound;
    int waited;
    string outcome;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    unanswered_in_bank(stalled_port, 0, 16, stalled, "expiry behind a stalled port");
    egress_mode[stalled_port] = 2;
    set_timeout(period);

    // a period later, so the checked tag expires after the stalled ones
    cycles(period);
    unanswered_in_bank(other_port, 0, 1, checked, "expiry behind a stalled port");
    if (checked.size() == 0) begin
      egress_mode[stalled_port] = 0;
      return;
    end

    // three periods, a report of bank 0 every 166 cycles for 17 expired tags, and 250 cycles to egress
    bound = 3 * period + stalled.size() * 166 + LONE_EXPIRY_QUEUEING;
    wait_ended(checked[0], END_ERROR, bound,
               $sformatf("expiry behind a stalled port: port %0d's UIO tag in bank 0 while port %0d's %0d expired tags there wait behind egr%0d_ready low",
                         other_port, stalled_port, stalled.size(), stalled_port));
    if (checked[0].state == REQUEST_ENDED) begin
      waited = checked[0].end_cycle - checked[0].issue_cycle;
      outcome = "ended";
    end else begin
      waited = cycle - checked[0].issue_cycle;
      outcome = "still open at";
    end
    $display("expiry behind a stalled port: %s on tag %h %s %0d cycles after issue, bound %0d, with egr%0d stalled",
             checked[0].describe(), checked[0].tag, outcome, waited, bound, stalled_port);
    if (checked[0].state == REQUEST_ENDED && waited > bound)
      model.fail($sformatf("expiry behind a stalled port: %s ended %0d cycles after issue, above %0d", checked[0].describe(),
                           waited, bound));
    foreach (stalled[i]) begin
      if (stalled[i].state == REQUEST_ENDED)
        model.fail($sformatf("expiry behind a stalled port: %s ended while egr%0d_ready was low", stalled[i].describe(),
                             stalled_port));
    end

    egress_mode[stalled_port] = 0;
    foreach (stalled[i])
      wait_ended(stalled[i], END_ERROR, bound, "expiry behind a stalled port, egress released");
    wait_ended(checked[0], END_ERROR, bound, "expiry behind a stalled port, egress released");
    drain(2000, "expiry behind a stalled port");
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout & 32'hFFFF, "TIMEOUTS after expiries behind a stalled port");
    set_timeout(0);
    check_counters("expiry behind a stalled port");
  endtask

  // Port 2 holds its 16 ordered tags of bank 0 in index 128 to 143 and ports 0 and 1 hold every index below 128,
  // all taken with timeouts off, so that they expire together. Ports 0 and 1 then take each index again as soon as
  // it is freed. Round robin from the tag after the last one reported means that once one of these tags has been
  // reported, port 2's tags above it that still wait go before any index at or below it. A report shows at the
  // ports only through its error completion, which leaves after it and, on a ready port, within 250 cycles of it.
  task automatic test_expiry_scan_wrap();
    int period = 32;
    int limit = 4000;
    int enabled;
    int started;
    int ring [4];
    ctu_request group[$];
    ctu_request below[$];
    ctu_request anchors[$];
    ctu_request first = null;
    ctu_request last = null;
    ctu_request early = null;
    int lowest;
    int highest;
    bit open;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    aim_ordered(2, 0);

    // every ring full with timeouts off, the positions in banks 1 to 3 answered
    for (int p = 0; p < 3; p++) begin
      ring[p] = model.ring[p];
      for (int i = 0; i < (p == 2 ? 61 : 256); i++) begin
        ctu_request request = send(p, KIND_ORDERED, ring[p] % 4 == 0 ? ANSWER_NEVER : ANSWER_NORMAL);
        request.carries_data = 0;
        ring[p]++;
        if (p == 2 && request.answer == ANSWER_NEVER)
          group.push_back(request);
        else
          below.push_back(request);
      end
    end
    foreach (below[i])
      wait_state(below[i], below[i].answer == ANSWER_NORMAL ? REQUEST_ENDED : REQUEST_ISSUED, 1000, "expiry scan wrap");
    foreach (group[i]) begin
      wait_state(group[i], REQUEST_ISSUED, 1000, "expiry scan wrap");
      if (group[i].tag[10:8] != 3'd0 || group[i].tag[7:4] != 4'd8)
        model.fail($sformatf("expiry scan wrap: %s took tag %h, not bank 0 index 128 to 143", group[i].describe(),
                             group[i].tag));
    end
    enabled = cycle;
    set_timeout(period);
    started = cycle;

    // ports 0 and 1 take each freed index again until port 2's tags have ended
    do begin
      for (int p = 0; p < 2; p++) begin
        while (request_queue[p].size() < 2) begin
          ctu_request request = send(p, KIND_ORDERED, ring[p] % 4 == 0 ? ANSWER_NEVER : ANSWER_NORMAL);
          request.carries_data = 0;
          ring[p]++;
          below.push_back(request);
        end
      end
      @(posedge clk);
      open = 0;
      foreach (group[i])
        if (group[i].state != REQUEST_ENDED)
          open = 1;
    end while (open && cycle - started < limit);
    for (int p = 0; p < 2; p++)
      request_queue[p].delete();
    while (presenting_request[0] || presenting_request[1])
      @(posedge clk);
    foreach (group[i])
      wait_ended(group[i], END_ERROR, 3 * period + 85300, "expiry scan wrap");
    foreach (below[i])
      if (below[i].state != REQUEST_NEW)
        wait_ended(below[i], below[i].answer == ANSWER_NORMAL ? END_COMPLETION : END_ERROR, 3 * period + 85300,
                   "expiry scan wrap");
    lowest = group[0].end_cycle;
    highest = group[0].end_cycle;
    foreach (group[i]) begin
      if (group[i].end_cycle < lowest)
        lowest = group[i].end_cycle;
      if (group[i].end_cycle > highest)
        highest = group[i].end_cycle;
    end

    // every tag taken before TIMEOUT was written expired at the same tick
    foreach (below[i])
      if (below[i].issue_cycle >= 0 && below[i].issue_cycle < enabled && below[i].end_kind == END_ERROR &&
          below[i].tag[10:8] == 3'd0)
        anchors.push_back(below[i]);
    foreach (group[i])
      anchors.push_back(group[i]);

    // an anchor reported before one of port 2's tags above it, and an index at or below the anchor that expired
    // after the anchor's report and was reported before that tag
    foreach (anchors[i]) begin
      ctu_request anchor = anchors[i];
      ctu_request waiting = null;
      if (early != null)
        break;
      foreach (group[k])
        if (group[k].tag[7:0] > anchor.tag[7:0] && (waiting == null || group[k].end_cycle > waiting.end_cycle))
          waiting = group[k];
      if (waiting == null || waiting.end_cycle - 250 <= anchor.end_cycle)
        continue;
      foreach (below[j]) begin
        ctu_request request = below[j];
        if (request.issue_cycle < 0 || request.end_kind != END_ERROR || request.tag[10:8] != 3'd0 ||
            request.tag[7:0] > anchor.tag[7:0])
          continue;
        if (request.issue_cycle - 16 + 2 * period < anchor.end_cycle && request.end_cycle - 250 <= anchor.end_cycle)
          continue;
        if (request.end_cycle < waiting.end_cycle - 250) begin
          early = request;
          first = anchor;
          last = waiting;
          break;
        end
      end
    end
    $display("expiry scan wrap: port 2's tags in bank 0 ended %0d to %0d cycles after TIMEOUT was written, at most %0d cycles apart",
             lowest - enabled, highest - enabled, highest - lowest);
    if (early != null)
      model.fail($sformatf("expiry scan wrap: %s on bank 0 index %0d expired after the error completion of index %0d left in cycle %0d, and its own left in cycle %0d, more than 250 cycles before that of index %0d in cycle %0d, which had expired with index %0d",
                           early.describe(), early.tag[7:0], first.tag[7:0], first.end_cycle, early.end_cycle,
                           last.tag[7:0], last.end_cycle, first.tag[7:0]));
    drain(2000, "expiry scan wrap");
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout & 32'hFFFF, "TIMEOUTS after the scan wrap");
    set_timeout(0);
    check_counters("expiry scan wrap");
  endtask

  // entries of an ascending list below a value
  function automatic int count_below(ref int list[$], input int value);
    int low = 0;
    int high = list.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (list[middle] < value)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // One port sends UIO reads back to back that the fabric never answers, at a TIMEOUT of a few cycles, so every
  // bank holds expired tags all the time and its reports come faster than the port's fixed-target turns take
  // them. Every port is ready and none is fenced, so each read must end within three periods and the queueing
  // bound, and behind no more reports of its bank than the specification allows.
  task automatic test_expiry_sustained();
    int period = random.range(2, 8);
    int port = random.range(0, 3);
    int length = 10000;
    int bound;
    int passing_bound;
    int started;
    ctu_request reads[$];
    int leaving [4][$];
    ctu_request worst_open = null;
    ctu_request worst_passed = null;
    int worst_passing = 0;
    int over = 0;
    int worst_over_cycle = 0;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int p = 0; p < 4; p++)
      egress_mode[p] = 0;
    set_timeout(period);
    bound = 3 * period + 85300;

    // A tag has surely expired three periods after its issue. Another error completion of its bank that leaves
    // between then and the tag's own comes from one of the 511 reports that the tag may wait behind, from a
    // report in the 250 cycles before then, or from a report after the tag's own, whose error completion leaves
    // at most 250 cycles later. The last two kinds leave within 249 cycles of either point, one a cycle on egress.
    passing_bound = 511 + 2 * 249;

    started = cycle;
    while (cycle - started < length) begin
      while (request_queue[port].size() < 2) begin
        ctu_request request = send(port, KIND_UIO_READ, ANSWER_NEVER);
        request.carries_data = 0;
        reads.push_back(request);
      end
      @(posedge clk);
    end

    // the rest end once the traffic stops
    request_queue[port].delete();
    while (presenting_request[port])
      @(posedge clk);
    foreach (reads[i])
      if (reads[i].state != REQUEST_NEW)
        wait_ended(reads[i], END_ERROR, bound, "expiry after sustained expiry on one port");

    // the error completions of each bank in leaving order
    foreach (reads[i])
      if (reads[i].state == REQUEST_ENDED && reads[i].end_kind == END_ERROR)
        leaving[reads[i].tag[9:8]].push_back(reads[i].end_cycle);
    for (int b = 0; b < 4; b++)
      leaving[b].sort();

    for (int b = 0; b < 4; b++) begin
      int order[$] = leaving[b];
      foreach (reads[i]) begin
        ctu_request read = reads[i];
        int expired = read.issue_cycle + 3 * period;
        int passing;
        if (read.state != REQUEST_ENDED || read.end_kind != END_ERROR || read.tag[9:8] != 2'(b))
          continue;
        if (worst_open == null || read.end_cycle - read.issue_cycle > worst_open.end_cycle - worst_open.issue_cycle)
          worst_open = read;
        if (read.end_cycle <= expired)
          continue;
        passing = count_below(order, read.end_cycle) - count_below(order, expired + 1);
        if (passing > passing_bound)
          over++;
        if (passing > worst_passing) begin
          worst_passing = passing;
          worst_passed = read;
          worst_over_cycle = order[count_below(order, expired + 1) + passing_bound];
        end
      end
    end

    $display("expiry sustained: port %0d, TIMEOUT %0d, %0d UIO reads in %0d cycles of traffic, %0d error completions a bank %0d %0d %0d %0d",
             port, period, reads.size(), length, model.count_generated_timeout, leaving[0].size(), leaving[1].size(),
             leaving[2].size(), leaving[3].size());
    if (worst_open != null)
      $display("expiry sustained: longest open %s on tag %h, %0d cycles from issue in cycle %0d, bound %0d",
               worst_open.describe(), worst_open.tag, worst_open.end_cycle - worst_open.issue_cycle,
               worst_open.issue_cycle, bound);
    if (worst_passed != null)
      $display("expiry sustained: at most %0d error completions of other tags of a bank passed a surely expired tag, bound %0d",
               worst_passing, passing_bound);
    if (worst_open != null && worst_open.end_cycle - worst_open.issue_cycle > bound)
      model.fail($sformatf("expiry sustained: %s on tag %h issued in cycle %0d ended in cycle %0d, %0d cycles later, above three periods and queueing (%0d) at TIMEOUT %0d",
                           worst_open.describe(), worst_open.tag, worst_open.issue_cycle, worst_open.end_cycle,
                           worst_open.end_cycle - worst_open.issue_cycle, bound, period));
    if (over > 0)
      model.fail($sformatf("expiry sustained: %s on tag %h (bank %0d, UIO index %h) issued in cycle %0d had surely expired by cycle %0d, and %0d error completions of other tags of its bank left after that and before its own in cycle %0d, above %0d from cycle %0d on; %0d reads over the bound at TIMEOUT %0d",
                           worst_passed.describe(), worst_passed.tag, worst_passed.tag[9:8], worst_passed.tag[7:0],
                           worst_passed.issue_cycle, worst_passed.issue_cycle + 3 * period, worst_passing,
                           worst_passed.end_cycle, passing_bound, worst_over_cycle, over, period));

    drain(2000, "expiry sustained");
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout > 32'hFFFF ? 32'hFFFF : model.count_generated_timeout,
               "TIMEOUTS after sustained expiry on one port");
    set_timeout(0);
    check_counters("expiry sustained");
  endtask

  // One port holds every UIO tag that banks 0 to 2 give and four in bank 3, all taken with timeouts off so that they
  // expire together, while stray completions for bank 1 take part of the port's grants and its timeout queue stays
  // full. On a ready port a bank reports within 166 cycles of its expiry and of its previous report, and each error
  // completion leaves within 250 cycles of its report, so each bank's first error completion leaves within 416 cycles
  // of the expiry and each later one within 416 cycles of the one before, however many reports the others still have.
  // A lone port's UIO reads take the lowest bank that offers UIO tags, so bank 3 gives tags only once the others
  // are full.
  task automatic test_expiry_shared_port();
    int period = 100;
    int port = random.range(0, 3);
    ctu_request held [4][$];
    int expired;
    int worst_gap [4];
    int stray = 0;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int p = 0; p < 4; p++)
      egress_mode[p] = 0;

    // gather the tags, answering those of bank 3 over four
    for (int attempt = 0; attempt < 24 && held[3].size() < 4; attempt++) begin
      ctu_request batch[$];
      ctu_request answered[$];
      repeat (64) begin
        batch.push_back(send(port, KIND_UIO_READ, ANSWER_HOLD));
        batch[$].carries_data = 0;
      end
      foreach (batch[i]) begin
        int bank;
        wait_state(batch[i], REQUEST_ISSUED, 300, "expiry on a shared port");
        bank = batch[i].tag[9:8];
        if (batch[i].state == REQUEST_ISSUED && (bank < 3 || held[3].size() < 4)) begin
          fabric.forget_request(batch[i]);
          held[bank].push_back(batch[i]);
        end else begin
          fabric.release_held(batch[i], 1);
          answered.push_back(batch[i]);
        end
      end
      foreach (answered[i])
        wait_ended(answered[i], END_COMPLETION, 300, "expiry on a shared port");
    end
    for (int b = 0; b < 3; b++) begin
      if (held[b].size() < 252)
        model.fail($sformatf("expiry on a shared port: only %0d UIO reads of port %0d took a tag in bank %0d",
                             held[b].size(), port, b));
    end
    if (held[3].size() < 4)
      model.fail($sformatf("expiry on a shared port: only %0d of 4 UIO reads of port %0d took a tag in bank 3",
                           held[3].size(), port));

    // every held tag has expired three periods after TIMEOUT took effect; the stray completions go on until each
    // bank has ended its tags or has let more than 416 cycles pass without an error completion
    set_timeout(period);
    expired = cycle + 3 * period;
    while (1) begin
      int open = 0;
      int silent = 0;
      for (int b = 0; b < 4; b++) begin
        int bank_open = 0;
        int last = expired;
        foreach (held[b][i]) begin
          if (held[b][i].state != REQUEST_ENDED)
            bank_open++;
          else if (held[b][i].end_cycle > last)
            last = held[b][i].end_cycle;
        end
        open += bank_open;
        if (bank_open > 0 && cycle - last > LONE_EXPIRY_QUEUEING)
          silent++;
      end
      if (open == 0 || silent > 0)
        break;
      while (fabric.ready[port].size() < 4) begin
        void'(inject(port, {4'b0000, 2'd1, 2'((port + 1) % 4), 6'(stray % 50)}));
        stray++;
      end
      @(posedge clk);
    end
    fabric.ready[port].delete();

    // each bank's error completions in leaving order, from the expiry
    for (int b = 0; b < 4; b++) begin
      int leaving[$];
      int previous = expired;
      int bank_open = 0;
      foreach (held[b][i]) begin
        if (held[b][i].state == REQUEST_ENDED)
          leaving.push_back(held[b][i].end_cycle);
        else
          bank_open++;
      end
      leaving.sort();
      worst_gap[b] = 0;
      foreach (leaving[i]) begin
        if (leaving[i] - previous > worst_gap[b])
          worst_gap[b] = leaving[i] - previous;
        previous = leaving[i];
      end
      if (bank_open > 0 && cycle - previous > worst_gap[b])
        worst_gap[b] = cycle - previous;
      if (bank_open > 0 && cycle - previous > LONE_EXPIRY_QUEUEING)
        model.fail($sformatf("expiry on a shared port: %0d of port %0d's %0d expired UIO tags in bank %0d still open in cycle %0d, %0d cycles after the bank's last error completion or the expiry, while the other banks reported to the same port",
                             bank_open, port, held[b].size(), b, cycle, cycle - previous));
      else if (worst_gap[b] > LONE_EXPIRY_QUEUEING)
        model.fail($sformatf("expiry on a shared port: %0d cycles between error completions of port %0d's expired UIO tags in bank %0d (the first counted from the expiry in cycle %0d), above %0d, while the other banks reported to the same port",
                             worst_gap[b], port, b, expired, LONE_EXPIRY_QUEUEING));
    end
    $display("expiry on a shared port: port %0d, %0d %0d %0d %0d expired UIO tags in banks 0 to 3, %0d stray completions; error completions of each bank at most %0d %0d %0d %0d cycles apart, from the expiry",
             port, held[0].size(), held[1].size(), held[2].size(), held[3].size(), stray, worst_gap[0], worst_gap[1],
             worst_gap[2], worst_gap[3]);

    for (int b = 0; b < 4; b++)
      foreach (held[b][i])
        wait_ended(held[b][i], END_ERROR, 3000, "expiry on a shared port, after the stray completions");
    drain(2000, "expiry on a shared port");
    #(CONFIG_DELAY + 20.0);
    apb_expect(ADDRESS_TIMEOUTS, model.count_generated_timeout & 32'hFFFF, "TIMEOUTS after expiry on a shared port");
    set_timeout(0);
    check_counters("expiry on a shared port");
  endtask

  // ECC_INJECT writes for bank 0 arrive among allocations in most of its cycles, and each arms one injection
  task automatic test_ecc_inject_traffic();
    int writes = 12;
    logic [31:0] corrected;
    fabric.delay_low = 3;
    fabric.delay_high = 8;
    fabric.split_percent = 0;
    fabric.error_percent = 0;
    for (int p = 0; p < 4; p++)
      traffic(p, 0, 60, 40, 0);
    cycles(100);
    for (int i = 0; i < writes; i++) begin
      apb_write(ADDRESS_ECC_INJECT, 32'h0000_0001);
      #(random.range(0, 97) * 0.1);
      cycles(random.range(20, 40));
    end
    #(CONFIG_DELAY);
    cycles(200);
    drain(3000, "ECC_INJECT under allocations");
    #(CONFIG_DELAY + 20.0);
    apb_read(ADDRESS_ECC_CORRECTED, corrected);
    if (corrected - expected_corrected != writes) begin
      model.fail($sformatf("ECC_INJECT under allocations: ECC_CORRECTED rose by %0d after %0d single-bit injections in bank 0, each allocation read once",
                           corrected - expected_corrected, writes));
      expected_corrected = corrected;
    end else begin
      expected_corrected += writes;
    end
    check_counters("ECC_INJECT under allocations");
  endtask

  // watchdog

  function automatic realtime test_limit(input string name);
    case (name)
      "reset_crossing": return 300000.0;
      "workload", "ordering", "linkdown": return 60000.0;
      "fence_end_traffic", "posted_behind_uio", "reset_outputs": return 60000.0;
      "stale_completion", "ecc_inject_twice": return 60000.0;
      "expiry_starvation": return 80000.0;
      "posted_behind_busy_uio", "posted_behind_outranked_uio", "expiry_stalled_port": return 60000.0;
      "expiry_scan_wrap": return 30000.0;
      "expiry_sustained": return 30000.0;
      "expiry_shared_port": return 30000.0;
      default: return 60000.0;
    endcase
  endfunction

  // the tests after the first, from +then=A,B
  function automatic void split_names(input string list, ref string names[$]);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from)
          names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    realtime limit;
    string names[$];
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    limit = test_limit(test);
    if ($value$plusargs("then=%s", then_test)) begin
      split_names(then_test, names);
      foreach (names[i])
        limit += test_limit(names[i]);
    end
    #(limit);
    $display("BENCH FAIL: watchdog: test %s still running at %0.1f ns", test, $realtime);
    model.summary();
    $finish;
  end

  // both resets at their minimum length, between the two parts of a run
  task automatic fresh_start(input string what);
    realtime released;
    traffic_stop();
    drain(3000, what);
    check_counters(what);
    link_up = 4'hF;
    off_edge(0.71);
    presetn = 1'b0;
    apb_reset_at = $realtime;
    core_reset_assert();
    #(RESET_LENGTH);
    ctrl_value = 4'hF;
    timeout_value = 0;
    model.timeout_period = 0;
    fences_from_configuration();
    presetn = 1'b1;
    rst_n = 1'b1;
    released = $realtime;
    wait_readys(released, what);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "ordering": test_ordering();
      "linkdown": test_linkdown();
      "timeout": test_timeout();
      "ecc": test_ecc();
      "unexpected": test_unexpected();
      "window": test_window();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_crossing": test_reset_crossing();
      "late_completion": test_late_completion();
      "uio_exhausted": test_uio_exhausted();
      "ecc_fence": test_ecc_fence();
      "split_uio": test_split_uio();
      "uio_write_fence": test_uio_write_fence();
      "fence_order": test_fence_order();
      "fence_end_traffic": test_fence_end_traffic();
      "posted_behind_uio": test_posted_behind_uio();
      "posted_behind_busy_uio": test_posted_behind_busy_uio();
      "posted_behind_outranked_uio": test_posted_behind_outranked_uio();
      "stale_completion": test_stale_completion();
      "expiry_starvation": test_expiry_starvation();
      "timeout_fairness": test_timeout_fairness();
      "ecc_inject_twice": test_ecc_inject_twice();
      "reset_outputs": test_reset_outputs();
      "expiry_report_once": test_expiry_report_once();
      "expiry_round_robin": test_expiry_round_robin();
      "expiry_report_range": test_expiry_report_range();
      "expiry_stalled_port": test_expiry_stalled_port();
      "expiry_scan_wrap": test_expiry_scan_wrap();
      "expiry_sustained": test_expiry_sustained();
      "expiry_shared_port": test_expiry_shared_port();
      "ecc_inject_traffic": test_ecc_inject_traffic();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("trace_from=%d", trace_from))
      void'($value$plusargs("trace_to=%d", trace_to));
    model = new(seed);
    fabric = new(model, seed + 17);
    random = new(seed + 5);
    initialize();
    $display("test %s, seed %0d", test, seed);
    power_on_reset();
    apb_expect(ADDRESS_CTRL, 32'h0000000F, "CTRL reset value");
    apb_expect(ADDRESS_TIMEOUT, 32'd0, "TIMEOUT reset value");

    run_test(test);
    if ($value$plusargs("then=%s", then_test)) begin
      string names[$];
      string previous = test;
      split_names(then_test, names);
      foreach (names[i]) begin
        fresh_start({previous, " then ", names[i]});
        run_test(names[i]);
        previous = names[i];
      end
    end

    drain(3000, "end of test");
    model.final_check();
    model.summary();
    $display("cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  end

endmodule
