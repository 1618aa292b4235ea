`timescale 1ns/1ps

module ppmrx_tb;
  import ppm_tb_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fb_rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic [47:0]  fe_bins = '0;
  logic         fe_valid = 1'b0;
  logic [39:0]  dec_data;
  logic         dec_valid;
  logic         dec_ready;
  logic         dec_first;
  logic [1:0]   dec_order;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [127:0] fb_in_data;
  logic         fb_in_valid;
  logic [127:0] fb_out_data;
  logic         fb_out_valid;
  logic [15:0]  scan_out;

  ppmrx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fb_rst_n     (fb_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .fe_bins      (fe_bins),
    .fe_valid     (fe_valid),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_first    (dec_first),
    .dec_order    (dec_order),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .fb_in_data   (fb_in_data),
    .fb_in_valid  (fb_in_valid),
    .fb_out_data  (fb_out_data),
    .fb_out_valid (fb_out_valid),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // DESIGN ASSERTIONS
  // Off until rst_n has been low and risen, because until the first reset the design runs
  // from its start state, which no assertion may judge.
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    $asserton(0, dut);
  end

  // BENCH STATE
  bit    armed = 1'b0;            // nothing is judged before the first reset
  int    errors = 0;
  string test_name = "";
  int unsigned seed = 1;
  real   period_ns = 6.666;
  longint clk_cycle = 0;
  int    fbus_mode = FBUS_IDLE;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an unrelated phase. A rising edge can be held back to
  // reg_rise_at, which stretches one low phase, to place an access at a chosen clk edge.
  realtime reg_rise_at = 0;

  initial begin
    #17.3;
    forever begin
      #25.0;
      if (!reg_clk && reg_rise_at > $realtime)
        #(reg_rise_at - $realtime);
      reg_clk = ~reg_clk;
    end
  end

  realtime clk_rise_time = 0;
  realtime clk_rise_period = 0;

  always @(posedge clk) begin
    clk_cycle++;
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // DECODER SINK AND FRAME BUS
  ppm_tb_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .armed     (armed),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .dec_first (dec_first),
    .dec_order (dec_order),
    .dec_ready (dec_ready)
  );

  ppm_tb_frame_bus u_fbus (
    .clk          (clk),
    .fb_rst_n     (fb_rst_n),
    .armed        (armed),
    .drive_mode   (fbus_mode),
    .fb_in_data   (fb_in_data),
    .fb_in_valid  (fb_in_valid),
    .fb_out_data  (fb_out_data),
    .fb_out_valid (fb_out_valid)
  );

  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL %s (at %0t, clk cycle %0d)", message, $time, clk_cycle);
  endtask

  // READ DATA HELD WHILE ACKNOWLEDGED
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge reg_clk) begin
    if (armed && reg_rst_n && ack_before && reg_ack && reg_rdata !== rdata_before)
      fail($sformatf("reg_rdata changed while reg_ack high: %08h to %08h", rdata_before, reg_rdata));
    ack_before = reg_ack && reg_rst_n;
    rdata_before = reg_rdata;
  end

  // ACKNOWLEDGE OF EACH REQUEST
  // reg_ack rises once for each request and stays high until reg_req falls, whatever rst_n does.
  // reg_ack changes at a reg_clk edge, so it is judged against reg_req as taken at that edge.
  // reg_rst_n ends a request without an answer.
  logic req_taken = 1'b0;
  logic ack_taken_level = 1'b0;
  int   acks_of_request = 0;
  bit   port_reset_seen = 1'b0;

  always @(negedge reg_rst_n) port_reset_seen = 1'b1;

  always @(posedge reg_clk) begin
    if (armed && reg_rst_n && !port_reset_seen) begin
      if (ack_taken_level && reg_ack === 1'b0 && req_taken)
        fail("reg_ack fell while reg_req was high");
      if (!ack_taken_level && reg_ack === 1'b1) begin
        acks_of_request++;
        if (acks_of_request > 1)
          fail($sformatf("reg_ack rose %0d times for one request", acks_of_request));
      end
    end
    if ((reg_req === 1'b1 && !req_taken) || port_reset_seen)
      acks_of_request = 0;
    req_taken = reg_req === 1'b1;
    ack_taken_level = reg_ack === 1'b1 && reg_rst_n;
    if (reg_rst_n)
      port_reset_seen = 1'b0;
  end

  // RESETS
  // Pins are driven at the falling clock edge. The two-flop release synchronizer makes the
  // cycle after the second rising edge the first one that may carry a transfer.
  task automatic receiver_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic frame_bus_reset(input int cycles);
    @(negedge clk);
    fb_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    fb_rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic port_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
  endtask

  task automatic reset_all();
    fork
      receiver_reset(8);
      frame_bus_reset(8);
      port_reset(5);
    join
  endtask

  // REGISTER PORT HOST
  localparam int REG_TIMEOUT = 400;   // register clock cycles

  longint      last_ack_cycle = 0;
  realtime     last_raise_time = 0;
  realtime     last_take_time = 0;
  realtime     last_ack_time = 0;
  realtime     last_drop_time = 0;
  bit          host_busy = 1'b0;
  longint      access_count = 0;
  longint      access_cycles = 0;

  // Four-phase access. The host drives at the falling edge of reg_clk and samples there, so
  // a request made just after a rising edge is sampled at the next one. Verilator lets clocked
  // logic see a value that a resumed process assigned at the same edge, so nothing is driven
  // from the bench at a rising edge.
  // With launch set, the rising edge that takes the request is held back to a quarter period
  // before clk edge number launch, so that the access edge is a fixed number of edges after it.
  // With hold set, reg_req stays high for that many reg_clk cycles after reg_ack is taken.
  event        ack_taken;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input longint launch = -1,
                            input int hold = 0);
    int wait_count;
    longint start_cycle = clk_cycle;
    done = 1'b0;
    rdata = '0;
    host_busy = 1'b1;
    @(negedge reg_clk);
    if (launch >= 0) begin
      realtime rise = launch_rise(launch);
      while (rise - $realtime >= 75.0) begin
        @(negedge reg_clk);
        rise = launch_rise(launch);
      end
      if (rise - $realtime < 25.0)
        fail($sformatf("access of 0x%03h for clk edge %0d raised too late", addr, launch));
      reg_rise_at = rise;
    end
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    last_raise_time = $realtime;
    @(posedge reg_clk);
    last_take_time = $realtime;
    if (launch >= 0) begin
      if (clk_cycle != launch - 1)
        fail($sformatf("request of 0x%03h taken after clk edge %0d, expected %0d", addr, clk_cycle, launch - 1));
    end

    wait_count = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        host_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (++wait_count > REG_TIMEOUT) begin
        fail($sformatf("no acknowledge for %s of 0x%03h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        host_busy = 1'b0;
        return;
      end
    end
    last_ack_cycle = clk_cycle;
    last_ack_time = $realtime;
    rdata = reg_rdata;
    if (write && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %08h after a write of 0x%03h, expected 0", reg_rdata, addr));
    -> ack_taken;
    repeat (hold) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        host_busy = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;
    last_drop_time = $realtime;

    wait_count = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        host_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b0)
        break;
      if (++wait_count > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after 0x%03h", addr));
        host_busy = 1'b0;
        return;
      end
    end
    done = 1'b1;
    host_busy = 1'b0;
    access_count++;
    access_cycles += clk_cycle - start_cycle;
  endtask

  function automatic realtime launch_rise(input longint launch);
    return clk_rise_time + real'(launch - clk_cycle) * clk_rise_period - clk_rise_period / 4.0;
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b1, addr, data, rdata, done);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h expected %08h, got %08h (mask %08h)",
                     what, addr, expected & mask, data & mask, mask));
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                      input longint limit_cycles, input string what, output bit found);
    logic [31:0] data;
    longint start = clk_cycle;
    found = 1'b0;
    while (clk_cycle - start < limit_cycles) begin
      reg_read(addr, data);
      if ((data & mask) === (value & mask)) begin
        found = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: register 0x%03h never reached %08h (mask %08h) in %0d cycles, last %08h",
                   what, addr, value, mask, limit_cycles, data));
  endtask

  // CASE FILES
  logic [48:0]  bins_mem [BIN_DEPTH];
  logic [159:0] cmds [CMD_DEPTH];
  logic [31:0]  info [16];
  int bin_count = 0;
  int cmd_count = 0;
  bit feed_held = 1'b0;           // bins wait for OP_FEED
  string case_name = "";

  // The cases are found beside the bench's own folder, so that a patched copy of the
  // sources reads its own cases.
  function automatic string cases_beside(input string source);
    for (int k = source.len() - 1; k >= 0; k--)
      if (source[k] == "/")
        return {source.substr(0, k), "../tests/cases"};
    return "tests/cases";
  endfunction

  string case_folder = cases_beside(`__FILE__);

  task automatic load_case(input string name);
    string folder = {case_folder, "/", name, "/"};
    case_name = name;
    foreach (info[k])
      info[k] = '0;
    $readmemh({folder, "info.hex"}, info);
    bin_count = info[0];
    u_sink.expected_count = info[1];
    cmd_count = info[2];
    feed_held = info[3][0];
    if (bin_count == 0 || cmd_count == 0 || bin_count > BIN_DEPTH || info[1] > BEAT_DEPTH
        || cmd_count > CMD_DEPTH) begin
      fail($sformatf("case %s: missing or bad info.hex (%0d bins, %0d beats, %0d commands)",
                     name, bin_count, info[1], cmd_count));
      cmd_count = 0;
      return;
    end
    $readmemh({folder, "bins.hex"}, bins_mem, 0, bin_count - 1);
    $readmemh({folder, "cmds.hex"}, cmds, 0, cmd_count - 1);
    if (info[1] != 0)
      $readmemh({folder, "beats.hex"}, u_sink.expected, 0, info[1] - 1);
    $display("case %s: %0d input cycles, %0d beats, %0d commands", name, bin_count, info[1], cmd_count);
  endtask

  // BIN FEEDER
  // Entry n of bins.hex is driven at the falling edge before the rising edge that samples
  // input cycle n. Past the end the bins are invalid.
  int feed_pos = 0;
  int feed_generation = 0;
  longint feed_base = 0;          // clk edge that samples entry 0

  task automatic feeder(input int generation);
    forever begin
      @(negedge clk);
      if (generation != feed_generation)
        break;
      if (feed_pos == 0)
        feed_base = clk_cycle + 1;
      if (feed_pos < bin_count) begin
        fe_valid = bins_mem[feed_pos][48];
        fe_bins = bins_mem[feed_pos][47:0];
      end else begin
        fe_valid = 1'b0;
        fe_bins = '0;
      end
      // The model ends with the case's bins, but a locked receiver goes on sending the slots
      // of the invalid cycles after them.
      if (feed_pos == bin_count)
        u_sink.open_from = u_sink.edge_count + BEAT_LATENCY;
      feed_pos++;
    end
  endtask

  // Called just after a rising edge, so entry 0 is sampled at the next one. The position is
  // cleared here, because the new feeder runs only once the caller waits, and a timed first
  // command of the case would otherwise be judged against the position of the case before.
  task automatic start_feeder();
    feed_generation++;
    feed_pos = 0;
    u_sink.open_from = LATEST;
    fork
      feeder(feed_generation);
    join_none
  endtask

  task automatic stop_feeder();
    feed_generation++;
    @(negedge clk);
    fe_valid = 1'b0;
    fe_bins = '0;
  endtask

  // A negative cycle means at once.
  task automatic wait_input_cycle(input int cycle, input string what);
    if (cycle < 0)
      return;
    while (feed_pos <= cycle)
      @(posedge clk);
    if (feed_pos > cycle + 24)
      fail($sformatf("case %s: %s scheduled for input cycle %0d started at %0d", case_name, what,
                     cycle, feed_pos - 1));
  endtask

  // PROBES OF THE BOUNDARY MOVE
  int probe_latency [64];
  int probe_beat [64];
  int probe_slot [64];
  int probe_metric [64];
  int probe_count = 0;

  task automatic evaluate_probes(input int limit_edges);
    int found = -1;
    for (int n = 0; n < probe_count; n++) begin
      logic [9:0] metric;
      if (probe_beat[n] >= u_sink.received_count)
        continue;
      metric = u_sink.received[probe_beat[n]][probe_slot[n] * 10 +: 10];
      if (metric == probe_metric[n][9:0] && (found < 0 || probe_latency[n] < found))
        found = probe_latency[n];
    end
    if (found < 0) begin
      fail("no boundary move seen at any probed latency");
      return;
    end
    $display("FIGURE move_edges %0d", found + 1);
    if (found + 1 > limit_edges)
      fail($sformatf("boundary moved %0d edges after the error's last bin, limit %0d", found + 1, limit_edges));
  endtask

  // ELASTIC BUFFER OVERFLOW
  task automatic check_gap(input int limit_cycles);
    logic [31:0] drops;
    logic [31:0] status;
    int base;
    int total;
    int held;
    bit matched;
    longint start;

    reg_read(ADDR_EBUF_DROPS, drops);
    reg_read(ADDR_STATUS, status);
    base = u_sink.gap_base;
    total = u_sink.expected_count;
    if (drops == 0)
      fail("EBUF_DROPS is 0 after a stall long enough to overflow");
    if (!status[ST_OVERFLOW])
      fail("STATUS[4] not set after an overflow");
    if (base < 0) begin
      fail("the sink never stalled");
      return;
    end
    if (drops >= total) begin
      fail($sformatf("EBUF_DROPS %0d not below the %0d beats of the case", drops, total));
      return;
    end

    start = clk_cycle;
    while (u_sink.received_count < total - int'(drops) && clk_cycle - start < limit_cycles)
      @(posedge clk);
    if (u_sink.received_count != total - int'(drops))
      fail($sformatf("received %0d beats after the overflow, expected %0d less %0d dropped",
                     u_sink.received_count, total, drops));
    u_sink.expected_limit = total - int'(drops);

    // Beats held by the buffer are the expected ones up to a point, then one gap of the drops.
    matched = 1'b0;
    for (held = 256; held <= 264 && !matched; held++) begin
      bit good = 1'b1;
      for (int k = 0; k < total - int'(drops) && good; k++) begin
        int source = (k < base + held) ? k : k + int'(drops);
        if (k >= u_sink.received_count || u_sink.received[k] !== u_sink.expected[source])
          good = 1'b0;
      end
      if (good) begin
        matched = 1'b1;
        $display("FIGURE ebuf_beats_held %0d", held);
        $display("overflow: %0d beats before the stall, %0d held, %0d dropped", base, held, drops);
      end
    end
    if (!matched)
      fail($sformatf("beats after the stall are not the expected ones with one gap of %0d after 256 to 264 held",
                     drops));
  endtask

  // ACCESSES AROUND A LOCK LOSS
  // A STATUS read launched loss_high edges after the edge that samples the bins of the loss's
  // input cycle is the first that shows it, so it is performed at d + 1. The bench finds
  // loss_high by bisection over the first losses of a case, whose bins all fall alike.
  int loss_low = LOSS_SEARCH_LOW;
  int loss_high = LOSS_SEARCH_HIGH;

  task automatic probe_loss(input int number, input int unlock);
    logic [31:0] data;
    bit done;
    int middle;
    if (number == 0) begin
      loss_low = LOSS_SEARCH_LOW;
      loss_high = LOSS_SEARCH_HIGH;
    end
    if (loss_high - loss_low < 2) begin
      fail($sformatf("case %s: loss probe %0d after the search has ended", case_name, number));
      return;
    end
    middle = (loss_low + loss_high) / 2;
    reg_access(1'b0, ADDR_STATUS, '0, data, done, feed_base + unlock + middle);
    if (!done)
      fail($sformatf("case %s: loss probe %0d not completed", case_name, number));
    else if (data[ST_LOCKED])
      loss_low = middle;
    else
      loss_high = middle;
    if (loss_high - loss_low == 1)
      $display("case %s: the first STATUS read to show a loss is launched %0d edges after its bins", case_name,
               loss_high);
  endtask

  // An access in flight runs on while the next command, a reset at the same loss, is made. Every
  // other command waits for its end, and the reset judges whether it had to complete.
  bit      flight_busy = 1'b0;
  bit      flight_done = 1'b0;
  realtime flight_ack_time = 0;

  task automatic access_at_loss(input bit write, input int unlock, input int edge_offset, input logic [11:0] addr,
                                input logic [31:0] data, input logic [31:0] mask, input bit in_flight,
                                input string what);
    if (loss_high - loss_low != 1 || loss_low == LOSS_SEARCH_LOW || loss_high == LOSS_SEARCH_HIGH) begin
      fail($sformatf("%s: the loss edge was not found (launch %0d to %0d)", what, loss_low, loss_high));
      return;
    end
    if (!in_flight) begin
      placed_access(write, unlock, edge_offset, addr, data, mask, 1'b0, what);
      return;
    end
    flight_busy = 1'b1;
    flight_done = 1'b0;
    fork
      placed_access(write, unlock, edge_offset, addr, data, mask, 1'b1, what);
    join_none
  endtask

  task automatic placed_access(input bit write, input int unlock, input int edge_offset, input logic [11:0] addr,
                               input logic [31:0] data, input logic [31:0] mask, input bit in_flight,
                               input string what);
    logic [31:0] rdata;
    bit done;
    string place = $sformatf("d %s %0d", edge_offset < 0 ? "-" : "+", edge_offset < 0 ? -edge_offset : edge_offset);
    string kind = write ? "write" : "read";
    reg_access(write, addr, data, rdata, done, feed_base + unlock + loss_high - 1 + edge_offset);
    if (!in_flight)
      $display("%s: %s of 0x%03h at %s, launched %0d edges after the bins of the loss", what, kind, addr, place,
               loss_high - 1 + edge_offset);
    else if (done)
      $display("%s: %s of 0x%03h at %s in flight, launched %0d edges after the bins of the loss", what, kind, addr,
               place, loss_high - 1 + edge_offset);
    else
      $display("%s: %s of 0x%03h at %s in flight and cut, launched %0d edges after the bins of the loss", what, kind,
               addr, place, loss_high - 1 + edge_offset);
    if (!done && !in_flight)
      fail($sformatf("%s: access not completed", what));
    else if (done && !write && (rdata & mask) !== (data & mask))
      fail($sformatf("%s: register 0x%03h at %s expected %08h, got %08h (mask %08h)", what, addr, place,
                     data & mask, rdata & mask, mask));
    if (in_flight) begin
      flight_done = done;
      flight_ack_time = last_ack_time;
      flight_busy = 1'b0;
    end
  endtask

  // RESETS AT A LOCK LOSS
  // A reset falls in the cycle that ends at clk edge d + edge_offset, so that edge is the first to see
  // it. Edge d is one before the access edge of the first STATUS read that shows the loss, which
  // is ACCESS_EDGES after its launch. An rst_n ends the pass, and the next pass of the case skips
  // the receiver resets made before. fb_rst_n and reg_rst_n leave the case running, and the first
  // access after them reads STATUS against the model.
  bit case_abort = 1'b0;
  int resets_done = 0;
  int resets_passed = 0;

  task automatic reset_at_loss(input int unlock, input int edge_offset, input int kind,
                               input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    bit done;
    longint reset_edge;
    string place = $sformatf("d %s %0d", edge_offset < 0 ? "-" : "+", edge_offset < 0 ? -edge_offset : edge_offset);
    string name = kind == RESET_RECEIVER ? "rst_n" : kind == RESET_FRAME_BUS ? "fb_rst_n" : "reg_rst_n";
    bit flight = flight_busy;
    realtime release_time;
    if (kind == RESET_RECEIVER && resets_passed < resets_done) begin
      resets_passed++;
      return;
    end
    if (loss_high - loss_low != 1 || loss_low == LOSS_SEARCH_LOW || loss_high == LOSS_SEARCH_HIGH) begin
      fail($sformatf("%s: the loss edge was not found (launch %0d to %0d)", what, loss_low, loss_high));
      return;
    end
    reset_edge = feed_base + unlock + loss_high + ACCESS_EDGES - 1 + edge_offset;
    if (clk_cycle >= reset_edge - 1) begin
      fail($sformatf("%s: reset for clk edge %0d started after edge %0d", what, reset_edge, clk_cycle));
      return;
    end

    // The edge count moves at the rising edge, so the wait steps on falling edges. A task woken at
    // the rising edge can read the count before it moves and assert the reset one edge late.
    while (clk_cycle < reset_edge - 1)
      @(negedge clk);
    if (clk_cycle != reset_edge - 1)
      fail($sformatf("%s: %s asserted after clk edge %0d, expected %0d", what, name, clk_cycle, reset_edge - 1));

    case (kind)
      RESET_RECEIVER: begin
        // The feeder stops with the reset and the next pass starts its bins in the first cycle
        // after it, because the frame counter restarts at the first valid bins.
        rst_n = 1'b0;
        feed_generation++;
        fe_valid = 1'b0;
        fe_bins = '0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
        repeat (2) @(posedge clk);
        u_sink.clear();
        start_feeder();
      end
      RESET_FRAME_BUS: begin
        fb_rst_n = 1'b0;
        repeat (4) @(negedge clk);
        fb_rst_n = 1'b1;
        release_time = $realtime;
        repeat (2) @(posedge clk);
      end
      default: begin
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        release_time = $realtime;
        repeat (2) @(posedge reg_clk);
      end
    endcase
    $display("%s: %s from the cycle of edge %s (clk edge %0d)", what, name, place, reset_edge);

    // An access in flight must complete across rst_n and fb_rst_n, and reg_rst_n may cut it
    if (flight) begin
      wait (!flight_busy);
      if (!flight_done && kind != RESET_PORT)
        fail($sformatf("%s: access in flight over %s not completed", what, name));
      else if (flight_done && flight_ack_time < release_time)
        $display("%s: access in flight over %s acknowledged %0.1f ns before the release", what, name,
                 release_time - flight_ack_time);
      else if (flight_done)
        $display("%s: access in flight over %s acknowledged %0.1f ns after the release", what, name,
                 flight_ack_time - release_time);
    end

    // STATUS is the first access after every reset
    reg_access(1'b0, ADDR_STATUS, '0, data, done);
    if (kind != RESET_RECEIVER) begin
      if (!done || (data & mask) !== (expected & mask))
        fail($sformatf("%s: STATUS after %s at %s: expected %08h, got %08h (mask %08h)", what, name, place,
                       expected & mask, data & mask, mask));
      return;
    end
    if (!done || (data & 32'h0000_400C) !== 32'h0)
      fail($sformatf("%s: STATUS after rst_n at %s: expected 0 in bits 14, 3 and 2, got %08h", what, place, data));
    reg_access(1'b0, ADDR_LOCK_LOSSES, '0, data, done);
    if (!done || data !== reset_value(ADDR_LOCK_LOSSES))
      fail($sformatf("%s: LOCK_LOSSES after rst_n at %s: expected %08h, got %08h", what, place,
                     reset_value(ADDR_LOCK_LOSSES), data));
    resets_done++;
    case_abort = 1'b1;
  endtask

  // A case with resets at its losses runs once for each reset and once more to its end.
  task automatic run_reset_passes(input string name);
    resets_done = 0;
    resets_passed = 0;
    run_case(name);
    while (case_abort) begin
      resets_passed = 0;
      run_commands();
      if (!case_abort)
        finish_case();
    end
    if (resets_done == 0)
      fail($sformatf("case %s: no reset made at a loss", name));
    $display("case %s: %0d passes, each ended by rst_n at a loss, then one to the end", name, resets_done);
  endtask

  // HOOKS
  bit replay_pending = 1'b0;
  bit hooks_enabled = 1'b1;

  // COMMAND INTERPRETER
  task automatic run_case(input string name);
    load_case(name);
    u_sink.clear();
    probe_count = 0;
    if (!feed_held)
      start_feeder();
    run_commands();
    if (!case_abort)
      finish_case();
  endtask

  // A case ends once every beat of its own bins has had time to reach the port.
  task automatic finish_case();
    longint start = clk_cycle;
    while (u_sink.edge_count <= u_sink.open_from && clk_cycle - start < longint'(bin_count) + 1000)
      @(posedge clk);
    if (u_sink.edge_count <= u_sink.open_from)
      fail($sformatf("case %s: bins not fed to their end", case_name));
    $display("case %s: %0d beats received, %0d of them past the expected list from cycles after the bins",
             case_name, u_sink.received_count, u_sink.past_end_count);
  endtask

  task automatic run_commands();
    case_abort = 1'b0;
    for (int n = 0; n < cmd_count && !case_abort; n++) begin
      if (cmds[n][159:152] == OP_END)
        break;
      run_command(n);
    end
  endtask

  task automatic run_command(input int n);
    logic [7:0]  op;
    logic [23:0] arg;
    int          cycle;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    bit          found;
    string       what;
    {op, arg, cycle, addr, data, mask} = {cmds[n][159:152], cmds[n][151:128], cmds[n][127:96],
                                          cmds[n][75:64], cmds[n][63:32], cmds[n][31:0]};
    what = $sformatf("case %s command %0d", case_name, n);
    if (op != OP_RESET_AT)
      wait (!flight_busy);
    if (op != OP_PROBE && op != OP_FEED)
      wait_input_cycle(cycle, what);

    case (op)
      OP_WRITE:
        reg_write(addr, data);
      OP_READ:
        reg_check(addr, data, mask, what);
      OP_POLL:
        poll(addr, data, mask, longint'(arg) * 64, what, found);
      OP_SEARCH: begin
        longint acknowledged;
        reg_write(ADDR_SEARCH, 32'h1);
        acknowledged = last_ack_cycle;
        if (!data[1]) begin
          poll(ADDR_STATUS, 32'h2, 32'h2, longint'(arg) * 64, what, found);
          if (found && data[0])
            $display("FIGURE search_cycles %0d", last_ack_cycle - acknowledged);
          else if (found)
            $display("search done %0d cycles after its acknowledge", last_ack_cycle - acknowledged);
        end
      end
      OP_FIGURE:
        case (data)
          0: $display("FIGURE power_start_ns %0d", $time);
          1: $display("FIGURE power_end_ns %0d", $time);
          default: fail($sformatf("%s: unknown figure %0d", what, data));
        endcase
      OP_BEATS: begin
        longint start = clk_cycle;
        int target = (data == 0) ? u_sink.expected_count : int'(data);
        while (u_sink.received_count < target && clk_cycle - start < longint'(arg) * 64)
          @(posedge clk);
        if (u_sink.received_count < target)
          fail($sformatf("%s: %0d of %0d beats received", what, u_sink.received_count, target));
      end
      OP_READY: begin
        u_sink.ready_mode = int'(data);
        if (arg[0]) begin
          u_sink.strict = 1'b0;
          u_sink.gap_base = -1;
        end
      end
      OP_FBUS:
        fbus_mode = int'(data);
      OP_PROBE:
        if (probe_count < 64) begin
          probe_latency[probe_count] = int'(arg);
          probe_beat[probe_count] = int'(addr);
          probe_slot[probe_count] = int'(data);
          probe_metric[probe_count] = int'(mask);
          probe_count++;
        end
      OP_WAIT: ;
      OP_FEED: begin
        @(posedge clk);
        start_feeder();
      end
      OP_GAP_CHECK:
        check_gap(int'(arg) * 64);
      OP_HOOK:
        if (hooks_enabled)
          hook(int'(arg[7:0]), data, mask, arg[8]);
      OP_PROBE_EVAL:
        evaluate_probes(int'(arg));
      OP_LOSS_PROBE:
        probe_loss(int'(arg[23:16]), int'(arg[15:0]));
      OP_RESET_AT:
        reset_at_loss(int'(arg[15:0]), int'(signed'(arg[23:16])), int'(addr), data, mask, what);
      OP_WRITE_AT, OP_READ_AT:
        access_at_loss(op == OP_WRITE_AT, int'(arg[15:0]), int'(signed'(arg[23:16])), addr, data, mask,
                       cmds[n][64 + IN_FLIGHT_BIT], what);
      default:
        fail($sformatf("%s: unknown command %0d", what, op));
    endcase
  endtask

  // TEST HOOKS
  // A hook gets the LOCK_LOSSES count, the REVISION value and STATUS[14] that the model gives.
  logic [31:0] revision_expected = '0;

  task automatic hook(input int id, input logic [31:0] losses, input logic [31:0] revision, input bit lost);
    revision_expected = revision;
    case (id)
      1: reset_alone_in_traffic(losses, lost);
      2: receiver_reset_in_traffic(losses, lost);
      default: fail($sformatf("unknown hook %0d", id));
    endcase
  endtask

  // fb_rst_n and reg_rst_n alone while beats flow: the receiver keeps running, and
  // LOCK_LOSSES and STATUS[14] keep the values of the case.
  task automatic reset_alone_in_traffic(input logic [31:0] losses, input bit lost);
    logic [31:0] mode;
    logic [31:0] ctrl;
    logic [31:0] data;
    bit done;

    reg_check(ADDR_STATUS, 32'(lost) << ST_LOCK_LOST, 32'h4000, "STATUS[14] before fb_rst_n");
    frame_bus_reset(4);
    lost_first_read("fb_rst_n", lost);
    port_reset(4);
    lost_first_read("reg_rst_n", lost);

    reg_read(ADDR_MODE, mode);
    reg_read(ADDR_CTRL, ctrl);
    reg_check(ADDR_LOCK_LOSSES, losses, '1, "LOCK_LOSSES before fb_rst_n");

    frame_bus_reset(4);
    if (fb_out_valid !== 1'b0)
      fail("fb_out_valid high right after fb_rst_n");
    reg_access(1'b0, ADDR_LOCK_LOSSES, '0, data, done);
    if (!done)
      fail("read in the first cycle after fb_rst_n not completed");
    else if (data !== losses)
      fail($sformatf("LOCK_LOSSES after fb_rst_n: expected %08h, got %08h", losses, data));

    port_reset(4);
    reg_access(1'b0, ADDR_LOCK_LOSSES, '0, data, done);
    if (!done)
      fail("read in the first cycle after reg_rst_n not completed");
    else if (data !== losses)
      fail($sformatf("LOCK_LOSSES after reg_rst_n: expected %08h, got %08h", losses, data));
    reg_access(1'b0, ADDR_MODE, '0, data, done);
    if (!done)
      fail("MODE read after reg_rst_n not completed");
    else if (data !== mode)
      fail($sformatf("MODE changed by reg_rst_n: %08h to %08h", mode, data));
    reg_check(ADDR_CTRL, ctrl, '1, "CTRL after reg_rst_n");

    frame_bus_reset(4);
    revision_first_read("fb_rst_n");
    port_reset(4);
    revision_first_read("reg_rst_n");
  endtask

  task automatic lost_first_read(input string reset_name, input bit lost);
    logic [31:0] data;
    bit done;
    reg_access(1'b0, ADDR_STATUS, '0, data, done);
    if (!done)
      fail($sformatf("STATUS read in the first cycle after %s not completed", reset_name));
    else if (data[ST_LOCK_LOST] !== lost)
      fail($sformatf("STATUS[14] in the first cycle after %s: expected %0d, got %0d", reset_name, lost,
                     data[ST_LOCK_LOST]));
  endtask

  task automatic revision_first_read(input string reset_name);
    logic [31:0] data;
    bit done;
    reg_access(1'b0, ADDR_REVISION, '0, data, done);
    if (!done)
      fail($sformatf("REVISION read in the first cycle after %s not completed", reset_name));
    else if (data !== revision_expected)
      fail($sformatf("REVISION in the first cycle after %s: expected %08h, got %08h", reset_name,
                     revision_expected, data));
  endtask

  // A REVISION read raised while rst_n is low waits for the release and is performed in the first
  // cycle in which the register port can answer.
  task automatic revision_over_receiver_reset();
    logic [31:0] data;
    bit done;
    realtime release_time;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        #(300.0);
        @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        #(20.0);
        reg_access(1'b0, ADDR_REVISION, '0, data, done);
      end
    join
    if (!done)
      fail("REVISION read raised during rst_n not completed");
    else begin
      if (last_ack_time < release_time)
        fail($sformatf("REVISION read acknowledged at %0t, during rst_n (released at %0t)", last_ack_time,
                       release_time));
      if (data !== revision_expected)
        fail($sformatf("REVISION read pending over rst_n: expected %08h, got %08h", revision_expected, data));
    end
    receiver_reset(4);
    revision_first_read("rst_n");
  endtask

  // rst_n at minimum length while beats flow and frames pass at full rate.
  task automatic receiver_reset_in_traffic(input logic [31:0] losses, input bit lost);
    logic [31:0] data;
    bit done;
    int frames = u_fbus.delivered;

    reg_check(ADDR_LOCK_LOSSES, losses, '1, "LOCK_LOSSES before rst_n");
    reg_check(ADDR_STATUS, 32'(lost) << ST_LOCK_LOST, 32'h4000, "STATUS[14] before rst_n");

    fbus_mode = FBUS_FULL;

    // A backlog in the elastic buffer, so that the reset falls while a read is in flight
    u_sink.ready_mode = READY_STALL;
    repeat (300) @(posedge clk);
    u_sink.ready_mode = READY_ALWAYS;
    repeat (6) @(posedge clk);
    if (!(dec_valid && dec_ready))
      fail("no beat transferred while the backlog drains");
    stop_feeder();
    receiver_reset(4);
    start_feeder();

    // The replay starts its bins in the first cycle after the reset. A register read is
    // raised in the same cycle.
    u_sink.clear();
    reg_access(1'b0, ADDR_LOCK_LOSSES, '0, data, done);
    if (!done || data !== reset_value(ADDR_LOCK_LOSSES))
      fail($sformatf("LOCK_LOSSES in the first cycle after rst_n: expected %08h, got %08h",
                     reset_value(ADDR_LOCK_LOSSES), data));
    reg_access(1'b0, ADDR_DWELL, '0, data, done);
    if (data !== reset_value(ADDR_DWELL))
      fail($sformatf("DWELL after rst_n: expected %08h, got %08h", reset_value(ADDR_DWELL), data));
    reg_check(ADDR_CTRL, 32'h0, '1, "CTRL after rst_n");
    reg_check(ADDR_MODE, 32'h0, '1, "MODE after rst_n");
    reg_check(ADDR_STATUS, 32'h0, 32'h4000, "STATUS[14] after rst_n");
    if (u_fbus.delivered <= frames)
      fail("no frames delivered across rst_n");
    case_abort = 1'b1;
    hooks_enabled = 1'b0;
    replay_pending = 1'b1;
  endtask

  // TESTS
  task automatic test_resets();
    // the three resets together at minimum length, then transfers in the first cycle after each
    min_resets_together();

    // each reset alone in mid-traffic, then a replay after rst_n
    hooks_enabled = 1'b1;
    replay_pending = 1'b0;
    run_case("resets");
    if (!replay_pending)
      fail("case resets ended before its receiver reset");
    else begin
      // The feeder restarted in the first cycle after the reset, so the commands run again
      // from input cycle 0 and every beat is checked once more.
      hooks_enabled = 1'b0;
      run_commands();
      finish_case();
    end
    revision_over_receiver_reset();

    sweep_receiver_reset();
    sweep_port_reset();
    sweep_port_reset_template(1'b1);
    sweep_port_reset_template(1'b0);
    read_pending_in_reset();
    cuts_by_reset();
    first_access_after_reset();
    writes_held_over_reset();

    // rst_n around lock losses
    fbus_mode = FBUS_RANDOM;
    receiver_reset(4);
    run_reset_passes("reset_unlock");
  endtask

  task automatic min_resets_together();
    logic [31:0] data;
    bit done;
    int frames;
    logic [127:0] frame;

    fbus_mode = FBUS_RANDOM;
    repeat (20) @(posedge clk);

    // overlapping assertion, released in the order fb_rst_n, rst_n, reg_rst_n
    fork
      begin
        @(negedge clk);
        fb_rst_n = 1'b0;
        repeat (4) @(negedge clk);
        fb_rst_n = 1'b1;
      end
      begin
        @(negedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    // first register transfer right after reg_rst_n ends
    repeat (2) @(posedge reg_clk);
    reg_access(1'b0, ADDR_ID, '0, data, done);
    if (!done || data !== reset_value(ADDR_ID))
      fail($sformatf("ID read in the first cycle after the resets: got %08h", data));
    check_reset_values("after the resets together");

    // each reset alone at its minimum length, with a transfer in its first free cycle
    // The driver takes its mode at the rising edge, so one frame is driven after the second
    // edge past the release and sampled at the third, the first cycle after the reset.
    fbus_mode = FBUS_IDLE;
    repeat (8) @(posedge clk);
    frames = u_fbus.delivered;
    @(negedge clk);
    fb_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    fb_rst_n = 1'b1;
    @(negedge clk);
    fbus_mode = FBUS_FULL;
    @(negedge clk);
    fbus_mode = FBUS_IDLE;
    repeat (8) @(posedge clk);
    if (u_fbus.delivered != frames + 1)
      fail($sformatf("frame offered in the first cycle after fb_rst_n: %0d delivered, expected 1",
                     u_fbus.delivered - frames));

    reg_write(ADDR_DWELL, 32'h0000_1000);
    port_reset(4);
    reg_access(1'b1, ADDR_LOCK_WAIT, 32'h0001_2345, data, done);
    if (!done)
      fail("write in the first cycle after reg_rst_n not completed");
    reg_check(ADDR_LOCK_WAIT, 32'h0001_2345, '1, "LOCK_WAIT written after reg_rst_n");
    reg_check(ADDR_DWELL, 32'h0000_1000, '1, "DWELL kept over reg_rst_n");

    reg_write(ADDR_DWELL, 32'h0000_1000);
    receiver_reset(4);
    check_reset_values("after rst_n at minimum length");
  endtask

  task automatic check_reset_values(input string what);
    logic [11:0] list [] = '{ADDR_ID, ADDR_CTRL, ADDR_MODE, ADDR_DWELL, ADDR_LOOP, ADDR_CORR,
                            ADDR_LOCK_WAIT, ADDR_STATUS, ADDR_LOCK_LOSSES, ADDR_REVISION, ADDR_BEST, ADDR_BEST_OFFSET,
                            12'h020, 12'h023, 12'h040, 12'h04F, 12'h050, 12'h080};
    foreach (list[k])
      reg_check(list[k], reset_value(list[k]), '1, what);
  endtask

  // rst_n of minimum length swept across a write of DWELL, one main-clock period at a time. The
  // access edge is the third clk edge after the first one that follows the reg_clk edge taking the
  // request, and the write's outcome turns on the edge after it. A reset asserted less than three
  // clk periods after that reg_clk edge comes before that edge, and one asserted more than five
  // periods after comes after it.
  task automatic sweep_receiver_reset();
    logic [31:0] data;
    bit done;
    int points = 0;
    int both = 0;
    fbus_mode = FBUS_FULL;
    for (int step = 0; step < 56; step++) begin
      logic [31:0] value = 32'h0000_2000 + 32'(step) * 64;
      realtime assert_time;
      realtime release_time;
      realtime take_time;
      fork
        reg_access(1'b1, ADDR_DWELL, value, data, done);
        begin
          wait (reg_req === 1'b1);
          #(step * period_ns);
          @(negedge clk);
          assert_time = $realtime;
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      take_time = last_take_time;
      if (!done)
        fail($sformatf("reset sweep step %0d: write not completed", step));
      reg_read(ADDR_DWELL, data);
      points++;
      if (assert_time > take_time + 5 * period_ns) begin
        if (data !== reset_value(ADDR_DWELL))
          fail($sformatf("reset sweep step %0d: write before rst_n survived it or was performed again (%08h)", step,
                         data));
      end else if (assert_time < take_time + 3 * period_ns) begin
        if (data !== value)
          fail($sformatf("reset sweep step %0d: request cut before the edge after its access edge not performed (DWELL %08h, expected %08h)",
                         step, data, value));
      end else begin
        both++;
        if (data !== value && data !== reset_value(ADDR_DWELL))
          fail($sformatf("reset sweep step %0d: DWELL %08h is neither the written nor the reset value", step, data));
      end
      reg_check(ADDR_MODE, 32'h0, '1, $sformatf("reset sweep step %0d", step));
      reg_check(ADDR_LOCK_WAIT, reset_value(ADDR_LOCK_WAIT), '1, $sformatf("reset sweep step %0d", step));
    end
    $display("receiver reset swept over %0d points of a write, %0d of them near its access edge", points, both);
  endtask

  // reg_rst_n of minimum length swept across a write, then a write in the first cycle after.
  task automatic sweep_port_reset();
    logic [31:0] data;
    bit done;
    int completed = 0;
    int dropped = 0;
    logic [11:0] neighbours [] = '{ADDR_CTRL, ADDR_MODE, ADDR_LOOP, ADDR_CORR, ADDR_LOCK_WAIT,
                                  12'h023, 12'h043, 12'h053, 12'h083, 12'h013};
    logic [31:0] kept [10];

    reg_write(ADDR_DWELL, 32'h0000_1000);
    foreach (neighbours[k])
      reg_read(neighbours[k], kept[k]);

    for (int step = 0; step < 56; step++) begin
      logic [31:0] value = 32'h0000_4000 + 32'(step) * 64;
      logic [31:0] old_value;
      reg_read(ADDR_DWELL, old_value);
      fork
        reg_access(1'b1, ADDR_DWELL, value, data, done);
        begin
          wait (reg_req === 1'b1);
          #(step * period_ns);
          @(negedge clk);
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
          repeat (2) @(posedge reg_clk);
        end
      join

      // the next write, of another register, in the first cycle after the reset ends
      reg_access(1'b1, ADDR_CW_LEN + 12'h1, 32'(100 + step), data, done);
      if (!done)
        fail($sformatf("port reset sweep step %0d: write after reg_rst_n not completed", step));
      reg_read(ADDR_DWELL, data);
      if (data === value)
        completed++;
      else if (data === old_value)
        dropped++;
      else
        fail($sformatf("port reset sweep step %0d: DWELL %08h is neither %08h nor the old %08h",
                       step, data, value, old_value));
      reg_check(ADDR_CW_LEN + 12'h1, 32'(100 + step), '1, $sformatf("port reset sweep step %0d", step));
      foreach (neighbours[k])
        reg_check(neighbours[k], kept[k], '1, $sformatf("port reset sweep step %0d", step));
    end
    $display("register port reset swept over 56 points: write completed %0d times, not performed %0d times",
             completed, dropped);
    if (completed == 0 || dropped == 0)
      fail("port reset sweep never saw both outcomes of a cut write");
  endtask

  // reg_rst_n of minimum length swept across a template write or read, which takes several
  // cycles on the clk side. The next accesses, in the first cycle after the reset, must get
  // their own data and never that of the cut access.
  task automatic sweep_port_reset_template(input bit write);
    logic [31:0] data;
    bit done;
    int completed = 0;
    int dropped = 0;
    logic [11:0] target = 12'h4A5;
    logic [11:0] other = 12'h55A;
    logic [31:0] other_value = 32'h0F1E_2D3C;

    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_LOCK_WAIT, 32'h000A_5A5A);
    reg_write(target, 32'hC0DE_0000);
    reg_write(other, other_value);

    for (int step = 0; step < 56; step++) begin
      logic [31:0] value = 32'hC0DE_0100 + 32'(step);
      logic [31:0] old_value;
      reg_read(target, old_value);
      fork
        reg_access(write, target, value, data, done);
        begin
          wait (reg_req === 1'b1);
          #(step * period_ns);
          @(negedge clk);
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
          repeat (2) @(posedge reg_clk);
        end
      join

      reg_access(1'b0, other, '0, data, done);
      if (!done)
        fail($sformatf("template reset sweep step %0d: read after reg_rst_n not completed", step));
      else if (data !== other_value)
        fail($sformatf("template reset sweep step %0d: read of 0x%03h after reg_rst_n returned %08h, expected %08h",
                       step, other, data, other_value));
      reg_check(ADDR_LOCK_WAIT, 32'h000A_5A5A, '1, $sformatf("template reset sweep step %0d", step));
      reg_read(target, data);
      if (!write) begin
        if (data !== old_value)
          fail($sformatf("template reset sweep step %0d: word 0x%03h changed by a cut read, %08h to %08h",
                         step, target, old_value, data));
      end else if (data === value)
        completed++;
      else if (data === old_value)
        dropped++;
      else
        fail($sformatf("template reset sweep step %0d: word 0x%03h holds %08h, neither %08h nor the old %08h",
                       step, target, data, value, old_value));
    end
    reg_check(ADDR_STATUS, 32'h0, 32'h20, "STATUS[5] after the template reset sweep");
    if (write) begin
      $display("register port reset swept over 56 points of a template write: completed %0d times, not performed %0d times",
               completed, dropped);
      if (completed == 0 || dropped == 0)
        fail("template reset sweep never saw both outcomes of a cut write");
    end
  endtask

  // A read raised during a long rst_n waits for its end and returns the reset value.
  task automatic read_pending_in_reset();
    logic [31:0] data;
    bit done;
    realtime release_time;
    reg_write(ADDR_LOOP, 32'h0001_2345);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        #(400.0);
        @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        #(20.0);
        reg_access(1'b0, ADDR_LOOP, '0, data, done);
      end
    join
    if (!done)
      fail("read raised during rst_n not completed");
    if (last_ack_time < release_time)
      fail($sformatf("read acknowledged at %0t, during rst_n (released at %0t)", last_ack_time, release_time));
    if (data !== reset_value(ADDR_LOOP))
      fail($sformatf("read pending over rst_n returned %08h, expected the reset value %08h", data,
                     reset_value(ADDR_LOOP)));
  endtask

  // REQUESTS CUT BY RST_N
  // rst_n falls half a clk period before clk edge access edge + after, so that edge is the first to
  // see it and no reset falls at an edge. The interface's rows then give one outcome for each cut:
  // a write stands when the reset comes after the edge that follows its access edge and is
  // performed again after the release when it comes before, and a read returns the value before
  // the reset when the reset comes after the second edge after its access edge and the reset value
  // otherwise. The outcome must not depend on the reset's length, so every sweep runs with the
  // minimum length and with 40 cycles. Of the template words only the requested one is judged here,
  // which holds the written value whether the write stands or is performed again; the template unit
  // bench judges the others under a skewed reset.
  localparam int CUT_FIRST = -3;
  localparam int CUT_LAST = 26;
  localparam int CUT_LONG = 40;
  localparam logic [31:0] CUT_CORR = 32'h0000_021C;
  localparam logic [31:0] CUT_LOCK_WAIT = 32'h0001_2345;
  localparam logic [11:0] CUT_TEMPLATE = 12'h4A5;

  localparam int CUT_CORR_WRITE = 0;
  localparam int CUT_SEARCH_WRITE = 1;
  localparam int CUT_LOCK_WAIT_READ = 2;
  localparam int CUT_CORR_READ = 3;
  localparam int CUT_REVISION_READ = 4;
  localparam int CUT_TEMPLATE_WRITE = 5;
  localparam int CUT_TEMPLATE_READ = 6;

  realtime cut_assert_time = 0;
  realtime cut_release_time = 0;

  task automatic access_cut_by_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                     input int after, input int length, output logic [31:0] rdata,
                                     output bit done);
    longint launch = clk_cycle + 20;
    longint reset_edge = launch + ACCESS_EDGES + after;
    fork
      reg_access(write, addr, wdata, rdata, done, launch);
      begin
        while (clk_cycle < reset_edge - 1)
          @(negedge clk);
        if (clk_cycle != reset_edge - 1)
          fail($sformatf("access of 0x%03h cut: rst_n asserted after clk edge %0d, expected %0d", addr, clk_cycle,
                         reset_edge - 1));
        rst_n = 1'b0;
        cut_assert_time = $realtime;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        cut_release_time = $realtime;
      end
    join
  endtask

  function automatic string cut_name(input int kind);
    case (kind)
      CUT_CORR_WRITE:     return "CORR write";
      CUT_SEARCH_WRITE:   return "SEARCH write";
      CUT_LOCK_WAIT_READ: return "LOCK_WAIT read";
      CUT_CORR_READ:      return "CORR read";
      CUT_REVISION_READ:  return "REVISION read";
      CUT_TEMPLATE_WRITE: return "template write";
      default:            return "template read";
    endcase
  endfunction

  function automatic logic [31:0] template_value(input int after);
    return 32'hC0DE_0100 + 32'(after + 64);
  endfunction

  // Outcome letters: w written value, r reset value, b value before the reset, s one search running
  // after the release, n no search, x anything else, a no acknowledge
  function automatic byte cut_expected(input int kind, input int after);
    case (kind)
      CUT_CORR_WRITE:     return after <= 1 ? "w" : "r";
      CUT_SEARCH_WRITE:   return after <= 1 ? "s" : "n";
      CUT_LOCK_WAIT_READ,
      CUT_CORR_READ:      return after <= 2 ? "r" : "b";
      CUT_REVISION_READ:  return "b";
      default:            return "w";
    endcase
  endfunction

  task automatic cut_once(input int kind, input int after, input int length, output byte outcome);
    logic [31:0] data;
    bit done;
    case (kind)
      CUT_CORR_WRITE:
        access_cut_by_reset(1'b1, ADDR_CORR, CUT_CORR, after, length, data, done);
      CUT_SEARCH_WRITE:
        access_cut_by_reset(1'b1, ADDR_SEARCH, 32'h1, after, length, data, done);
      CUT_LOCK_WAIT_READ: begin
        reg_write(ADDR_LOCK_WAIT, CUT_LOCK_WAIT);
        access_cut_by_reset(1'b0, ADDR_LOCK_WAIT, '0, after, length, data, done);
      end
      CUT_CORR_READ: begin
        reg_write(ADDR_CORR, CUT_CORR);
        access_cut_by_reset(1'b0, ADDR_CORR, '0, after, length, data, done);
      end
      CUT_REVISION_READ:
        access_cut_by_reset(1'b0, ADDR_REVISION, '0, after, length, data, done);
      CUT_TEMPLATE_WRITE:
        access_cut_by_reset(1'b1, CUT_TEMPLATE, template_value(after), after, length, data, done);
      default: begin
        reg_write(CUT_TEMPLATE, template_value(after));
        access_cut_by_reset(1'b0, CUT_TEMPLATE, '0, after, length, data, done);
      end
    endcase
    if (!done) begin
      outcome = "a";
      return;
    end

    outcome = "x";
    case (kind)
      CUT_CORR_WRITE: begin
        reg_read(ADDR_CORR, data);
        if (data === CUT_CORR)
          outcome = "w";
        else if (data === reset_value(ADDR_CORR))
          outcome = "r";
      end
      CUT_SEARCH_WRITE: begin
        reg_read(ADDR_STATUS, data);
        if (data[ST_DROPPED] || data[ST_DONE])
          outcome = "x";
        else
          outcome = data[ST_BUSY] ? "s" : "n";
      end
      CUT_LOCK_WAIT_READ:
        if (data === CUT_LOCK_WAIT)
          outcome = "b";
        else if (data === reset_value(ADDR_LOCK_WAIT))
          outcome = "r";
      CUT_CORR_READ:
        if (data === CUT_CORR)
          outcome = "b";
        else if (data === reset_value(ADDR_CORR))
          outcome = "r";
      CUT_REVISION_READ:
        if (data === reset_value(ADDR_REVISION))
          outcome = "b";
      CUT_TEMPLATE_WRITE: begin
        reg_read(CUT_TEMPLATE, data);
        if (data === template_value(after))
          outcome = "w";
      end
      default:
        if (data === template_value(after))
          outcome = "w";
    endcase
  endtask

  // One sweep over the cut edges. The outcomes are printed as a row of letters from CUT_FIRST on.
  task automatic cut_sweep(input int kind, input int first, input int last, input int length, output string row);
    row = "";
    for (int after = first; after <= last; after++) begin
      byte outcome;
      cut_once(kind, after, length, outcome);
      row = {row, $sformatf("%c", outcome)};
      if (outcome != cut_expected(kind, after))
        fail($sformatf("%s cut by rst_n of %0d cycles %0d edges after its access edge: outcome %s, expected %s",
                       cut_name(kind), length, after, $sformatf("%c", outcome), $sformatf("%c", cut_expected(kind, after))));
    end
    $display("%s cut by rst_n of %0d cycles at edges %0d to %0d after its access edge: %s", cut_name(kind), length,
             first, last, row);
  endtask

  task automatic cuts_by_reset();
    string short_row;
    string long_row;
    int kinds [] = '{CUT_CORR_WRITE, CUT_SEARCH_WRITE, CUT_LOCK_WAIT_READ};
    foreach (kinds[k]) begin
      cut_sweep(kinds[k], CUT_FIRST, CUT_LAST, 4, short_row);
      cut_sweep(kinds[k], CUT_FIRST, CUT_LAST, CUT_LONG, long_row);
      if (short_row != long_row)
        fail($sformatf("%s cut by rst_n: outcomes differ with the reset's length, %s for 4 cycles and %s for %0d",
                       cut_name(kinds[k]), short_row, long_row, CUT_LONG));
    end
    cut_sweep(CUT_CORR_READ, CUT_FIRST, CUT_LAST, 4, short_row);
    cut_sweep(CUT_REVISION_READ, CUT_FIRST, CUT_LAST, 4, short_row);

    // Template accesses take several cycles and are performed again when cut before they complete
    reg_write(ADDR_CTRL, 32'h0);
    cut_sweep(CUT_TEMPLATE_WRITE, -1, 12, 4, short_row);
    cut_sweep(CUT_TEMPLATE_READ, -1, 12, 4, short_row);
  endtask

  // FIRST ACCESS AFTER RST_N
  // A CORR write raised during a long rst_n has its access edge at the sixth clk edge after the
  // release, edge 6. A second rst_n of minimum length, first seen at edge after, then cuts it. By
  // the write rows it is performed again when after is 7 or less and stands, so CORR reads its
  // reset value, from 8 on. The outcome letters pin the access edge from the ports alone.
  localparam int FIRST_ACCESS_EDGE = 6;

  task automatic first_access_after_reset();
    string row = "";
    for (int after = FIRST_ACCESS_EDGE - 2; after <= FIRST_ACCESS_EDGE + 4; after++) begin
      logic [31:0] data;
      bit done;
      byte outcome;
      byte expected = after <= FIRST_ACCESS_EDGE + 1 ? "w" : "r";
      fork
        reg_access(1'b1, ADDR_CORR, CUT_CORR, data, done);
        begin
          longint release_cycle;
          @(negedge clk);
          rst_n = 1'b0;
          wait (reg_req === 1'b1);
          repeat (24) @(negedge clk);
          rst_n = 1'b1;
          release_cycle = clk_cycle;
          while (clk_cycle < release_cycle + after - 1)
            @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      outcome = "a";
      if (done) begin
        reg_read(ADDR_CORR, data);
        outcome = data === CUT_CORR ? "w" : data === reset_value(ADDR_CORR) ? "r" : "x";
      end
      row = {row, $sformatf("%c", outcome)};
      if (outcome != expected)
        fail($sformatf("CORR write pending over rst_n, cut by rst_n first seen at clk edge %0d after the release: outcome %s, expected %s",
                       after, $sformatf("%c", outcome), $sformatf("%c", expected)));
    end
    $display("CORR write pending over rst_n, cut at clk edges %0d to %0d after the release: %s", FIRST_ACCESS_EDGE - 2,
             FIRST_ACCESS_EDGE + 4, row);
  endtask

  // WRITES ACKNOWLEDGED BEFORE RST_N
  // The host takes reg_ack and holds reg_req for hold more reg_clk cycles. rst_n of minimum length
  // falls at the cut-th falling clk edge after the host's edge, on to a reg_clk period after reg_req
  // falls. The write stands and the reset undoes it: CORR reads its reset value and no search runs.
  // reg_ack must stay high until reg_req falls, which the host's acknowledge check judges.
  task automatic held_write_cut(input bit search, input int hold, input int cut, output byte outcome);
    logic [31:0] data;
    bit done;
    fork
      reg_access(1'b1, search ? ADDR_SEARCH : ADDR_CORR, search ? 32'h1 : CUT_CORR, data, done, -1, hold);
      begin
        @(ack_taken);
        repeat (cut) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (!done) begin
      outcome = "a";
      return;
    end
    outcome = "x";
    if (search) begin
      reg_read(ADDR_STATUS, data);
      if (!data[ST_DROPPED] && !data[ST_DONE])
        outcome = data[ST_BUSY] ? "s" : "n";
    end else begin
      reg_read(ADDR_CORR, data);
      if (data === CUT_CORR)
        outcome = "w";
      else if (data === reset_value(ADDR_CORR))
        outcome = "r";
    end
  endtask

  task automatic writes_held_over_reset();
    int again = 0;
    int cuts = 0;
    int holds [] = '{1, 2, 3, 6};
    for (int search = 0; search < 2; search++) begin
      foreach (holds[h]) begin
        string row = "";
        int last = (holds[h] + 1) * 15 / 2 + 1;
        int step = holds[h] > 3 ? 4 : 1;
        for (int cut = 1; cut <= last; cut += step) begin
          byte outcome;
          held_write_cut(search != 0, holds[h], cut, outcome);
          row = {row, $sformatf("%c", outcome)};
          cuts++;
          if (outcome != (search != 0 ? "n" : "r")) begin
            again++;
            fail($sformatf("%s held %0d reg_clk cycles after reg_ack, rst_n at the %0d-th falling clk edge after: outcome %s, expected %s",
                           search != 0 ? "SEARCH write" : "CORR write", holds[h], cut, $sformatf("%c", outcome),
                           search != 0 ? "n" : "r"));
          end
        end
        $display("%s held %0d reg_clk cycles after reg_ack, rst_n at falling clk edges 1 to %0d after (step %0d): %s",
                 search != 0 ? "SEARCH write" : "CORR write", holds[h], last, step, row);
      end
    end
    $display("writes acknowledged before rst_n: %0d cuts, %0d of them acted again or failed", cuts, again);
  endtask

  // STICKY BITS CLEARED WITH STATUS[14]
  // miss_unlock ends locked, with STATUS[14] set by its loss. Bits 7:4 are set beside it, and one
  // STATUS_CLR clears all five. The buffer overflows on the data slots that the receiver sends
  // after the bins. RX_EN is cleared before the clear, because the markers missing after the bins
  // end lock with a loss that would set bit 14 again.
  task automatic sticky_clear_with_lost();
    bit found;
    reg_check(ADDR_STATUS, 32'h4004, 32'h40F4, "STATUS[14] and lock at the end of miss_unlock");

    // overflow, template read refused
    u_sink.ready_mode = READY_STALL;
    poll(ADDR_STATUS, 32'h10, 32'h10, 2000, "STATUS[4] after a stall past the bins", found);
    u_sink.ready_mode = READY_ALWAYS;
    reg_check(12'h480, 32'h0, '1, "template read while RX_EN set");

    // dropped SEARCH, auto mode without a candidate
    reg_write(ADDR_DWELL, 32'd512);
    reg_write(ADDR_CTRL, 32'h9);
    reg_write(ADDR_SEARCH, 32'h1);
    reg_write(ADDR_SEARCH, 32'h1);
    poll(ADDR_STATUS, 32'h2, 32'h3, 4000, "search done in auto mode past the bins", found);
    reg_write(ADDR_CTRL, 32'h0);

    reg_check(ADDR_STATUS, 32'h40F0, 32'h40F4, "STATUS[14] and [7:4] before STATUS_CLR 0x40F0");
    reg_write(ADDR_STATUS_CLR, 32'h40F0);
    reg_check(ADDR_STATUS, 32'h0, 32'h40F0, "STATUS[14] and [7:4] after STATUS_CLR 0x40F0");
  endtask

  // RES KEPT DURING A SEARCH
  // Two searches at 12 or 16 lanes on bins of a fixed hash, with other bins for the second. While
  // the second runs, every RES word, BEST and BEST_OFFSET must read as after the first. Reads are
  // taken in rounds that end with a STATUS read, and the words must change from the first search's
  // values to the second's at one point, after the STATUS read that last shows the search busy and
  // before the one that first shows it done. The words read after that are the second's.
  function automatic logic [47:0] hashed_bins(input int n, input int pattern);
    logic [63:0] x = 64'(n) * 64'h9E37_79B9_7F4A_7C15 + 64'(pattern + 1) * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 31);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 29);
    return x[47:0];
  endfunction

  task automatic read_results(output logic [31:0] words [66]);
    for (int k = 0; k < 64; k++)
      reg_read(ADDR_RES + 12'(k), words[k]);
    reg_read(ADDR_BEST, words[64]);
    reg_read(ADDR_BEST_OFFSET, words[65]);
  endtask

  function automatic logic [11:0] result_address(input int k);
    return k < 64 ? ADDR_RES + 12'(k) : k == 64 ? ADDR_BEST : ADDR_BEST_OFFSET;
  endfunction

  task automatic results_kept_over_search();
    logic [31:0] first [66];
    logic [31:0] second [66];
    int          read_index [$];
    logic [31:0] read_data [$];
    int          round_of [$];
    logic [31:0] data;
    bit          found;
    bit          busy_read [64];
    int          rounds = 0;
    int          last_busy = -1;
    int          first_done = -1;
    int          next_word = 0;
    int          changed = 0;
    int          new_from = -1;
    int          differ = 0;
    longint      start;

    for (int n = 0; n < 14000; n++)
      bins_mem[n] = {1'b1, hashed_bins(n, 0)};
    bin_count = 14000;
    case_name = "results";
    start_feeder();
    reg_write(ADDR_DWELL, 32'd512);
    reg_write(ADDR_SEARCH, 32'h1);
    poll(ADDR_STATUS, 32'h2, 32'h3, 4000, "first search done", found);
    read_results(first);
    if (first[64] === 32'h0)
      fail("RES kept over a search: the first search has no best");

    // the second search folds other bins
    for (int n = feed_pos + 8; n < bin_count; n++)
      bins_mem[n] = {1'b1, hashed_bins(n, 1)};
    reg_write(ADDR_DWELL, 32'd4096);
    reg_write(ADDR_SEARCH, 32'h1);
    start = clk_cycle;
    foreach (busy_read[k])
      busy_read[k] = 1'b0;
    while (first_done < 0 && clk_cycle - start < 12000) begin
      for (int k = 0; k < 4; k++) begin
        reg_read(result_address(next_word), data);
        read_index.push_back(next_word);
        read_data.push_back(data);
        round_of.push_back(rounds);
        next_word = (next_word + 1) % 64;
      end
      for (int k = 64; k < 66; k++) begin
        reg_read(result_address(k), data);
        read_index.push_back(k);
        read_data.push_back(data);
        round_of.push_back(rounds);
      end
      reg_read(ADDR_STATUS, data);
      if (data[ST_BUSY] && !data[ST_DONE])
        last_busy = rounds;
      else if (data[ST_DONE] && !data[ST_BUSY])
        first_done = rounds;
      else
        fail($sformatf("RES kept over a search: STATUS %08h during the second search", data));
      rounds++;
    end
    if (first_done < 0) begin
      fail("RES kept over a search: the second search never finished");
      return;
    end
    read_results(second);

    foreach (read_index[r]) begin
      int k = read_index[r];
      bit is_first = read_data[r] === first[k];
      bit is_second = read_data[r] === second[k];
      if (round_of[r] <= last_busy && k < 64)
        busy_read[k] = 1'b1;
      if (!is_first && !is_second) begin
        fail($sformatf("RES kept over a search: 0x%03h read %08h in round %0d, neither %08h of the first search nor %08h of the second",
                       result_address(k), read_data[r], round_of[r], first[k], second[k]));
        continue;
      end
      if (is_first && is_second)
        continue;
      if (round_of[r] <= last_busy && !is_first)
        fail($sformatf("RES kept over a search: 0x%03h read %08h while the second search was busy (round %0d), expected %08h of the first",
                       result_address(k), read_data[r], round_of[r], first[k]));
      else if (round_of[r] > first_done && !is_second)
        fail($sformatf("RES kept over a search: 0x%03h read %08h after the second search was done (round %0d), expected %08h",
                       result_address(k), read_data[r], round_of[r], second[k]));
      else if (is_second && new_from < 0)
        new_from = r;
      else if (is_first && new_from >= 0)
        fail($sformatf("RES kept over a search: 0x%03h read %08h of the first search after 0x%03h read the second's",
                       result_address(k), read_data[r], result_address(read_index[new_from])));
    end
    foreach (busy_read[k])
      if (!busy_read[k])
        fail($sformatf("RES kept over a search: RES[%0d] not read while the second search was busy", k));
    for (int k = 0; k < 66; k++)
      if (first[k] !== second[k])
        differ++;
    if (differ == 0)
      fail("RES kept over a search: the two searches gave the same results, so the check cannot see a change");
    $display("RES kept over a search: %0d reads in %0d rounds, busy to round %0d, done from round %0d, %0d of 66 words differ between the searches",
             read_index.size(), rounds, last_busy, first_done, differ);
    stop_feeder();
  endtask

  // MISS LIMIT LOWERED BELOW THE COUNT
  // miss_unlock runs again up to its first read, after codeword 3. Its markers of codewords 2 and 3
  // miss with a miss limit of 3, so one miss is counted when CORR is written with a limit of 1
  // halfway between the checks of codewords 2 and 3. Lock must be lost at the check of codeword 3:
  // STATUS[2] clears, LOCK_LOSSES and STATUS[14] show the loss, the 8·M beats of symbols 0 to 31 of
  // codeword 3 are the expected ones and the next beat starts a codeword. The beats after the loss
  // are outside the model's case and are not compared.
  task automatic lowered_miss_limit();
    int first_read = -1;
    int second_read = -1;
    int write_cycle;
    int codeword_start = -1;
    int beats_kept;
    logic [31:0] corr;
    bit found;

    load_case("miss_unlock");
    u_sink.clear();
    if (!feed_held)
      start_feeder();
    for (int n = 0; n < cmd_count; n++)
      if (cmds[n][159:152] == OP_READ && cmds[n][75:64] == ADDR_STATUS) begin
        if (first_read < 0)
          first_read = n;
        else if (second_read < 0)
          second_read = n;
      end
    if (second_read < 0) begin
      fail("lowered miss limit: miss_unlock has no two STATUS reads");
      return;
    end
    write_cycle = int'(cmds[first_read][127:96]) - (int'(cmds[second_read][127:96]) - int'(cmds[first_read][127:96])) / 2;
    for (int n = 0; n < first_read; n++)
      run_command(n);

    wait_input_cycle(write_cycle, "lowered miss limit");
    reg_read(ADDR_CORR, corr);
    if (corr[9:8] != 2'd2)
      fail($sformatf("lowered miss limit: CORR %08h before the write, expected a miss limit of 3", corr));
    reg_write(ADDR_CORR, {corr[31:10], 2'd0, corr[7:0]});

    // the codeword in delivery when the limit is lowered is the one whose check comes next
    for (int k = 0; k <= u_sink.received_count && k < u_sink.expected_count; k++)
      if (u_sink.expected[k][40])
        codeword_start = k;
    if (codeword_start < 0) begin
      fail("lowered miss limit: no codeword delivered before the write");
      return;
    end
    beats_kept = codeword_start + 8 * (16 << u_sink.expected[codeword_start][42:41]);
    u_sink.expected_limit = beats_kept;
    u_sink.open_from = u_sink.edge_count;

    wait_input_cycle(int'(cmds[first_read][127:96]), "lowered miss limit");
    reg_check(ADDR_STATUS, 32'h4800, 32'h7F0C, "lowered miss limit, STATUS after the next missed marker");
    reg_check(ADDR_LOCK_LOSSES, 32'h1, '1, "lowered miss limit, LOCK_LOSSES after the next missed marker");

    // the marker of codeword 4 matches, and lock is found again on it
    wait_input_cycle(int'(cmds[second_read][127:96]) + (int'(cmds[second_read][127:96]) - int'(cmds[first_read][127:96])) / 2,
                     "lowered miss limit");
    if (u_sink.received_count <= beats_kept)
      fail($sformatf("lowered miss limit: %0d beats received, none after the %0d up to symbol 31 of the codeword that lost lock",
                     u_sink.received_count, beats_kept));
    else if (!u_sink.received[beats_kept][40])
      fail($sformatf("lowered miss limit: beat %0d after the lost lock does not start a codeword (%s)", beats_kept,
                     u_sink.show(u_sink.received[beats_kept])));
    $display("lowered miss limit: CORR written at input cycle %0d, %0d beats up to symbol 31 of the codeword that lost lock, %0d received",
             write_cycle, beats_kept, u_sink.received_count);
    stop_feeder();
  endtask

  // REGISTER TEST
  task automatic test_registers();
    logic [11:0] rw_list [$];
    logic [11:0] ro_list [] = '{ADDR_ID, ADDR_STATUS, ADDR_FE_GAPS, ADDR_EBUF_DROPS, ADDR_TRACK_OFFSET,
                               ADDR_REVISION, ADDR_BEST, ADDR_BEST_OFFSET, 12'h100, 12'h13F};
    logic [11:0] unlisted [] = '{12'h00F, 12'h012, 12'h01F, 12'h024, 12'h03F,
                                12'h060, 12'h07F, 12'h090, 12'h0FF, 12'h140, 12'h3FF, 12'h600, 12'hFFF};
    logic [31:0] data;
    logic [31:0] mode;
    bit found;
    longint acknowledged;

    // reset values
    for (int a = 0; a < 12'h140; a++) begin
      if (a inside {[12'h000:12'h00E], 12'h010, 12'h011, [12'h020:12'h023], [12'h040:12'h05F],
                    [12'h080:12'h08F], [12'h100:12'h13F]})
        reg_check(12'(a), reset_value(12'(a)), '1, "reset value");
    end
    foreach (unlisted[k])
      reg_check(unlisted[k], 32'h0, '1, "unlisted address");

    // read-write registers: all ones, then a value of their own each
    rw_list = '{ADDR_CTRL, ADDR_MODE, ADDR_DWELL, ADDR_LOOP, ADDR_CORR, ADDR_LOCK_WAIT};
    for (int a = 12'h020; a <= 12'h023; a++) rw_list.push_back(12'(a));
    for (int a = 12'h040; a <= 12'h05F; a++) rw_list.push_back(12'(a));
    for (int a = 12'h080; a <= 12'h08F; a++) rw_list.push_back(12'(a));
    foreach (rw_list[k]) begin
      reg_write(rw_list[k], 32'hFFFF_FFFF);
      reg_check(rw_list[k], rw_mask(rw_list[k]), '1, "all ones written");
    end
    foreach (rw_list[k])
      reg_write(rw_list[k], own_value(rw_list[k]));
    foreach (rw_list[k])
      reg_check(rw_list[k], own_value(rw_list[k]) & rw_mask(rw_list[k]), '1, "own value written");
    revision_write_ignored();
    reg_write(ADDR_CTRL, 32'h0);

    // read-only registers ignore writes
    foreach (ro_list[k]) begin
      logic [31:0] old_value;
      reg_read(ro_list[k], old_value);
      reg_write(ro_list[k], ~old_value);
      reg_check(ro_list[k], old_value, '1, "read-only register written");
    end
    reg_write(ADDR_SEARCH, 32'h0);
    reg_check(ADDR_SEARCH, 32'h0, '1, "SEARCH reads 0");
    reg_write(ADDR_LOCK_LOSSES, 32'hFFFF_FFFF);
    reg_check(ADDR_LOCK_LOSSES, 32'h0, '1, "LOCK_LOSSES written without a loss");
    reg_check(ADDR_STATUS_CLR, 32'h0, '1, "STATUS_CLR reads 0");
    foreach (unlisted[k])
      reg_write(unlisted[k], 32'hFFFF_FFFF);
    foreach (unlisted[k])
      reg_check(unlisted[k], 32'h0, '1, "unlisted address written");

    // template access with RX_EN clear
    begin
      logic [11:0] tmpl [] = '{12'h400, 12'h47F, 12'h480, 12'h4FF, 12'h500, 12'h57F, 12'h580, 12'h5FF};
      foreach (tmpl[k])
        reg_write(tmpl[k], 32'hA500_0000 ^ {20'h0, tmpl[k]} ^ (32'h0101_0101 << k));
      foreach (tmpl[k])
        reg_check(tmpl[k], 32'hA500_0000 ^ {20'h0, tmpl[k]} ^ (32'h0101_0101 << k), '1, "template word");

      // refused with RX_EN set
      reg_write(ADDR_CTRL, 32'h1);
      reg_check(ADDR_STATUS, 32'h0, 32'h20, "STATUS[5] old_value a refused access");
      reg_check(12'h480, 32'h0, '1, "template read while RX_EN set");
      reg_check(ADDR_STATUS, 32'h20, 32'h20, "STATUS[5] after a refused read");
      reg_write(ADDR_STATUS_CLR, 32'h20);
      reg_check(ADDR_STATUS, 32'h0, 32'h20, "STATUS[5] after STATUS_CLR");
      reg_write(12'h580, 32'h1234_5678);
      reg_check(ADDR_STATUS, 32'h20, 32'h20, "STATUS[5] after a refused write");
      reg_write(ADDR_CTRL, 32'h0);
      reg_check(12'h580, 32'hA500_0000 ^ 32'h580 ^ (32'h0101_0101 << 6), '1, "template word after a refused write");
      reg_write(ADDR_STATUS_CLR, 32'h20);
      reg_check(ADDR_STATUS, 32'h0, 32'h20, "STATUS[5] cleared");
    end

    // Zero bins give every lane E = 0. Ten invalid cycles come old_value the frame starts and
    // 37 inside it.
    for (int n = 0; n < BIN_DEPTH; n++)
      bins_mem[n] = {1'b1, 48'h0};
    for (int n = 0; n < 10; n++)
      bins_mem[n] = '0;
    for (int n = 300; n < 337; n++)
      bins_mem[n] = '0;
    bin_count = 6000;
    case_name = "registers";
    start_feeder();
    wait_input_cycle(400, "FE_GAPS read");
    reg_check(ADDR_FE_GAPS, 32'd37, '1, "FE_GAPS");

    // search, with a second SEARCH while it runs
    reg_write(ADDR_DWELL, 32'd512);
    reg_write(ADDR_SEARCH, 32'h1);
    acknowledged = last_ack_cycle;
    reg_check(ADDR_STATUS, 32'h1, 32'h3, "search busy");
    reg_write(ADDR_SEARCH, 32'h1);
    reg_check(ADDR_STATUS, 32'h41, 32'h43, "second SEARCH during a search");
    poll(ADDR_STATUS, 32'h2, 32'h3, 4000, "search done", found);
    if (found && last_ack_cycle - acknowledged > 2 * 512 + 64 + 400)
      fail($sformatf("search took %0d cycles in two dwells of 512, so the second SEARCH restarted it",
                     last_ack_cycle - acknowledged));
    reg_check(ADDR_STATUS, 32'h242, 32'h243, "no signal after a search of zero bins");
    reg_check(ADDR_BEST, 32'h0, '1, "BEST with no signal");
    reg_write(ADDR_STATUS_CLR, 32'h40);
    reg_check(ADDR_STATUS, 32'h0, 32'h40, "STATUS[6] cleared");
    reg_write(ADDR_STATUS_CLR, 32'h2);
    reg_check(ADDR_STATUS, 32'h2, 32'h2, "STATUS_CLR leaves the search done bit");

    // A SEARCH whose request stays high long after its acknowledge is performed once
    reg_write(ADDR_STATUS_CLR, 32'h40);
    held_search();
    poll(ADDR_STATUS, 32'h2, 32'h3, 4000, "search done after a held SEARCH request", found);
    reg_check(ADDR_STATUS, 32'h2, 32'h43, "STATUS after a held SEARCH request");

    // Auto mode after a search without signal has no candidate to try, so it fails at once
    reg_read(ADDR_MODE, mode);
    reg_write(ADDR_CTRL, 32'h9);
    reg_check(ADDR_STATUS, 32'h0, 32'h180, "STATUS[8:7] before an automatic search without signal");
    reg_write(ADDR_SEARCH, 32'h1);
    poll(ADDR_STATUS, 32'h2, 32'h3, 4000, "search done in auto mode", found);
    reg_check(ADDR_STATUS, 32'h282, 32'h3C7, "auto mode after a search without signal");
    reg_check(ADDR_BEST, 32'h0, '1, "BEST of an automatic search without signal");
    reg_check(ADDR_MODE, mode, '1, "MODE kept by a failed auto mode");
    reg_write(ADDR_STATUS_CLR, 32'h80);
    reg_check(ADDR_STATUS, 32'h0, 32'h80, "STATUS[7] cleared");
    reg_write(ADDR_CTRL, 32'h0);
    stop_feeder();

    results_kept_over_search();
  endtask

  // Writes of REVISION change no register of the map, the template words included.
  task automatic revision_write_ignored();
    logic [11:0] addresses [$];
    logic [31:0] kept [$];
    logic [31:0] data;
    logic [31:0] values [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_20FF, 32'h5A5A_A5A5};
    for (int a = 12'h000; a < 12'h140; a++)
      if (a inside {[12'h000:12'h00E], 12'h010, 12'h011, [12'h020:12'h023], [12'h040:12'h05F],
                    [12'h080:12'h08F], [12'h100:12'h13F]})
        addresses.push_back(12'(a));
    addresses.push_back(12'h400);
    addresses.push_back(12'h5FF);
    foreach (addresses[k]) begin
      reg_read(addresses[k], data);
      kept.push_back(data);
    end
    if (kept[ADDR_REVISION] !== reset_value(ADDR_REVISION))
      fail($sformatf("REVISION kept its writes: expected %08h, got %08h", reset_value(ADDR_REVISION),
                     kept[ADDR_REVISION]));
    foreach (values[v]) begin
      reg_write(ADDR_REVISION, values[v]);
      reg_check(ADDR_REVISION, reset_value(ADDR_REVISION), '1, $sformatf("REVISION after a write of %08h", values[v]));
    end
    foreach (addresses[k])
      reg_check(addresses[k], kept[k], '1, "register after the writes of REVISION");
  endtask

  // Four-phase write of SEARCH with reg_req held for 200 register clock cycles past reg_ack.
  task automatic held_search();
    int wait_count = 0;
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = ADDR_SEARCH;
    reg_wdata = 32'h1;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && wait_count < REG_TIMEOUT) begin
      @(negedge reg_clk);
      wait_count++;
    end
    if (reg_ack !== 1'b1)
      fail("no acknowledge for a held SEARCH write");
    repeat (200) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        fail("reg_ack fell while the SEARCH request was held");
    end
    reg_req = 1'b0;
    wait_count = 0;
    while (reg_ack !== 1'b0 && wait_count < REG_TIMEOUT) begin
      @(negedge reg_clk);
      wait_count++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after a held SEARCH write");
  endtask

  function automatic logic [31:0] own_value(input logic [11:0] addr);
    logic [31:0] value = {addr, 8'h5A, addr} ^ 32'h3C3C_0F0F;
    if (addr == ADDR_CTRL)
      return 32'h0;
    if (addr == ADDR_DWELL)
      return 32'h0000_3A40;
    if (addr inside {[12'h020:12'h023]})
      return 32'h0000_0100 + {20'h0, addr};
    return value;
  endfunction

  // WATCHDOG
  initial begin
    realtime limit_ns = 4.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("CHECK FAIL watchdog after %0.0f ns in test %s", limit_ns, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_folder));
    $display("test %s, seed %0d, clock period %0.3f ns, cases from %s", test_name, seed, period_ns, case_folder);

    u_sink.ready_mode = READY_ALWAYS;

    // The reset pins start high until each synchronizer has released. The RTL's asynchronous
    // resets act on a falling edge, so a synchronizer output that starts low would leave the
    // first reset without effect on every flop whose clock is gated off during reset.
    repeat (3) @(posedge reg_clk);
    reset_all();
    armed = 1'b1;

    case (test_name)
      "workload", "period_group", "switch_unlocked", "backpressure":
        run_case(test_name);
      "saturation": begin
        run_case("saturation");
        stop_feeder();
        receiver_reset(4);
        run_case("acq_point_1000");
        stop_feeder();
        receiver_reset(4);
        run_case("acq_point_1001");
        stop_feeder();
        receiver_reset(4);
        run_case("acq_point_1064");
      end
      "drift": begin
        run_case("drift");
        stop_feeder();
        receiver_reset(4);
        run_case("drift_step");
        stop_feeder();
        receiver_reset(4);
        run_case("loop_limits");
      end
      "switch_locked": begin
        run_case("switch_locked");
        stop_feeder();
        receiver_reset(4);
        run_case("metric_limits");
      end
      "unlock": begin
        run_case("pending_unlock");
        stop_feeder();
        receiver_reset(4);
        run_case("aligned_unlock");
        stop_feeder();
        receiver_reset(4);
        run_case("drift_unlock");
        stop_feeder();
        receiver_reset(4);
        run_case("move_unlock");
        stop_feeder();
        receiver_reset(4);
        run_case("order32_unlock");
        stop_feeder();
        receiver_reset(4);
        run_case("clear_unlock");
        stop_feeder();
        receiver_reset(4);
        run_case("collide_unlock");
        stop_feeder();
        receiver_reset(4);
        run_case("miss_unlock");
        sticky_clear_with_lost();
        stop_feeder();
        receiver_reset(4);
        lowered_miss_limit();
      end
      "manual": begin
        run_case("manual");
        stop_feeder();
        receiver_reset(4);
        run_case("manual_headers");
      end
      "modes": begin
        run_case("queued_mode");
        stop_feeder();
        receiver_reset(4);
        run_case("auto_fail");
        stop_feeder();
        receiver_reset(4);
        run_case("auto_abort");
        stop_feeder();
        receiver_reset(4);
        run_case("restart_lock");
      end
      "resets":
        test_resets();
      "registers":
        test_registers();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    errors += u_sink.errors + u_fbus.errors;
    $display("%0d beats received (%0d of them past the expected list from cycles after the bins), %0d frames passed, %0d register accesses of %0d cycles on average, %0d errors",
             u_sink.received_count, u_sink.past_end_count, u_fbus.delivered, access_count,
             access_count == 0 ? 0 : access_cycles / access_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
