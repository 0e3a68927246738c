// Unit bench of the register bridge and the STATUS levels under channel resets, with one synchronizer path late.
module tb_cdc_bridge;

  localparam int HCLK_HALF = 1250;          // ps
  localparam int CLK_HALF_HI = 455;         // clk_hi, 1.1 GHz
  localparam int CLK_HALF_LO = 625;         // clk_lo, 800 MHz
  localparam int DRIVE = 200;               // bench outputs change this long after hclk rises
  localparam int BLOCKED_DELAY = 200;       // blocked reaches its synchronizer this much later
  localparam int TRIALS = 500;
  localparam int RESET_STEP = 5;            // the reset moves by this much from trial to trial
  localparam int LONG_DELAY = 40;           // channel cycles before the answer to the read in flight
  localparam int HRESET_TRIALS = 96;
  localparam int HRESET_STEP = 125;         // hresetn moves by this much from trial to trial
  localparam int WRITE_STARTS = 33;         // write start 0 to 16 ns after the release, by 500 ps
  localparam int WRITE_STEP = 500;
  localparam int SECOND_RESETS = 57;        // second reset 2 to 16 ns after the release, by 250 ps
  localparam int SECOND_FIRST = 2_000;
  localparam int SECOND_STEP = 250;
  localparam int SECOND_WIDTHS[4] = '{300, 1_000, 1_800, 3_000};

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hrst_bench = 1'b1;
  logic hrst;
  logic hresetn = 1'b1;
  logic hreset_sync_n;
  logic rst_n = 1'b0;
  logic chan_rst_n;
  logic chan_rst;
  logic chan_hrst_n;
  int clk_half = CLK_HALF_HI;

  always #(HCLK_HALF) hclk = !hclk;
  always #(clk_half) clk = !clk;

  hte_rst_sync u_channel_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(chan_rst_n)
  );

  assign chan_rst = !chan_rst_n;

  // rst_n reaches the bridge's hclk side through a reset synchronizer on hclk, as in the engine.
  hte_rst_sync u_channel_hreset_sync (
    .clk(hclk),
    .rst_n_in(rst_n),
    .rst_n_out(chan_hrst_n)
  );

  // hresetn reaches the hclk side through its own reset synchronizer, as in the engine.
  hte_rst_sync u_hreset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .rst_n_out(hreset_sync_n)
  );

  assign hrst = hrst_bench || !hreset_sync_n;

  // BRIDGE
  logic start = 1'b0;
  logic write = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic done;
  logic done_error;
  logic [31:0] done_rdata;
  logic channel_in_reset;
  logic channel_hold;
  logic bus_req;
  logic bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_ack = 1'b0;
  logic bus_err = 1'b0;
  logic [31:0] bus_rdata = '0;

  hte_cdc_bridge u_bridge (
    .hclk(hclk),
    .hrst(hrst),
    .channel_rst(!chan_hrst_n),
    .hold(1'b0),
    .start(start),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .done(done),
    .done_error(done_error),
    .done_rdata(done_rdata),
    .channel_in_reset(channel_in_reset),
    .clk(clk),
    .rst(chan_rst),
    .channel_hold(channel_hold),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_err(bus_err),
    .bus_rdata(bus_rdata)
  );

  // LATE BLOCKED PATH
  // The skew stays inside the crossing's bound, so the hclk side may see
  // acknowledge and the status levels change an edge before blocked.
  // The first stage is forced from a bench copy that samples the late level,
  // because forcing the synchronizer's input would force blocked itself.
  logic blocked_late = 1'b1;
  logic blocked_stage1 = 1'b1;

  always @(u_bridge.blocked) begin
    blocked_late <= #(BLOCKED_DELAY) u_bridge.blocked;
  end

  always @(posedge hclk) begin
    blocked_stage1 <= blocked_late;
  end

  initial begin
    force u_bridge.u_blocked_sync.sync_stage1 = blocked_stage1;
  end

  // STATUS LEVELS
  logic [9:0] status = '0;
  logic bin_busy;

  hte_regs u_regs (
    .hclk(hclk),
    .hrst(hrst),
    .decode_addr(16'h0000),
    .decode_local(),
    .decode_error(),
    .access_addr(16'h0000),
    .local_write(1'b0),
    .channel_write_done(1'b0),
    .wdata(32'h0),
    .local_rdata(),
    .channel_in_reset(channel_in_reset),
    .status(status),
    .step_done_toggle(1'b0),
    .clear_done_toggle(1'b0),
    .refused_toggle(1'b0),
    .bin(1'b0),
    .bin_running(1'b0),
    .bin_done(1'b0),
    .bin_refused(1'b0),
    .bin_request(),
    .bin_request_value(),
    .bin_busy(bin_busy),
    .irq()
  );

  // CHANNEL-SIDE RESPONDER
  // Every answer carries a new serial number, so stale data shows. A step
  // stands active (STATUS[0]) from before each read in flight until the
  // channel reset clears it.
  bit step_active = 1'b0;
  int long_delay = 0;
  int response_wait = 0;
  bit responding = 1'b0;
  int unsigned serial = 0;
  int bus_requests = 0;
  int writes_since_mark = 0;                // writes carried out since the bench's mark
  int writes_since_reset = 0;               // writes carried out since the channel side left its last reset

  always @(posedge clk) begin
    bus_ack <= 1'b0;
    if (chan_rst) begin
      responding <= 1'b0;
      status <= '0;
      writes_since_reset = 0;
    end else begin
      status <= {9'd0, step_active};
      if (bus_req) begin
        bus_requests++;
        if (bus_we) begin
          writes_since_mark++;
          writes_since_reset++;
        end
        responding <= 1'b1;
        response_wait <= long_delay > 0 ? long_delay : 2;
      end else if (responding) begin
        if (response_wait == 0) begin
          responding <= 1'b0;
          serial++;
          bus_ack <= 1'b1;
          bus_err <= 1'b0;
          bus_rdata <= 32'hD000_0000 + serial;
        end else begin
          response_wait <= response_wait - 1;
        end
      end
    end
  end

  // HOST SIDE
  task automatic transfer(input logic [15:0] address, output logic error, output logic [31:0] data,
                          input logic is_write = 1'b0);
    start = 1'b1;
    write = is_write;
    addr = address;
    @(posedge hclk);
    #(DRIVE);
    start = 1'b0;
    while (!done) begin
      @(posedge hclk);
      #(DRIVE);
    end
    error = done_error;
    data = done_rdata;
  endtask

  // The same, ended without an answer when hresetn reaches the hclk side.
  task automatic transfer_or_reset(input logic [15:0] address, output logic error, output logic aborted,
                                   input logic is_write);
    aborted = 1'b0;
    start = 1'b1;
    write = is_write;
    addr = address;
    @(posedge hclk);
    #(DRIVE);
    start = 1'b0;
    while (!done && !hrst) begin
      @(posedge hclk);
      #(DRIVE);
    end
    aborted = !done;
    error = done_error;
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #(DRIVE);
  endtask

  // BIN_BUSY WATCH
  // From the reset's assertion until the hclk side sees its end, a step or
  // the reset always stands, so bin_busy must never fall.
  bit watching = 1'b0;
  int busy_drops = 0;

  always @(posedge hclk) begin
    if (watching && !bin_busy) begin
      busy_drops++;
    end
  end

  // TRIALS
  int errors = 0;
  int wrong_answers = 0;
  int busy_trials = 0;
  int replays = 0;
  int double_trials = 0;
  int double_faults = 0;
  int faults_by[3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};

  initial begin
    logic error;
    logic [31:0] data;
    int unsigned serial_before;
    int drops_before;

    hclk_cycles(4);
    rst_n = 1'b1;
    hclk_cycles(4);
    hrst_bench = 1'b0;
    while (channel_in_reset) begin
      hclk_cycles(1);
    end
    hclk_cycles(4);

    for (int trial = 0; trial < TRIALS; trial++) begin
      // An odd number of transfers, so acknowledge stands at 1
      do begin
        serial_before = serial;
        transfer(16'h0004, error, data);
        if (error || data != 32'hD000_0000 + serial_before + 1) begin
          errors++;
          $display("FAIL trial %0d: read before the reset gave 0x%08h (error %0b)", trial, data, error);
        end
      end while (u_bridge.request != 1'b1);

      // The read in flight meets the reset during a step
      step_active = 1'b1;
      hclk_cycles(6);
      long_delay = LONG_DELAY;
      drops_before = busy_drops;
      fork
        begin
          transfer(16'h0008, error, data);
        end
        begin
          #(10_000 + trial * RESET_STEP);
          rst_n = 1'b0;
          step_active = 1'b0;
          watching = 1'b1;
        end
      join
      long_delay = 0;
      if (error !== 1'b1) begin
        wrong_answers++;
        if (wrong_answers <= 5) begin
          $display("FAIL trial %0d: the read met by the channel reset ended OKAY with 0x%08h", trial, data);
        end
      end

      // Release, then a read completes with fresh data
      hclk_cycles(8);
      rst_n = 1'b1;
      while (channel_in_reset) begin
        @(posedge hclk);
      end
      watching = 1'b0;
      hclk_cycles(2);
      if (busy_drops != drops_before) begin
        busy_trials++;
        if (busy_trials <= 5) begin
          $display("FAIL trial %0d: bin_busy fell for %0d hclk cycles at the channel reset", trial, busy_drops - drops_before);
        end
      end
      serial_before = serial;
      transfer(16'h000C, error, data);
      if (error || data != 32'hD000_0000 + serial_before + 1) begin
        errors++;
        $display("FAIL trial %0d: read after the reset gave 0x%08h (error %0b)", trial, data, error);
      end
    end

    $display("%0d of %0d reads met by the channel reset ended OKAY", wrong_answers, TRIALS);
    $display("%0d of %0d channel resets let bin_busy fall", busy_trials, TRIALS);
    errors += wrong_answers + busy_trials;

    // HRESETN AFTER RST_N
    // A write sets the request phase to 1. The channel reset is released at
    // t, and hresetn falls HRESET_STEP later in each trial, 0 to 12 ns after
    // t. No transfer may reach the channel side after the resets but the
    // host's next read, which ends OKAY with fresh data.
    for (int trial = 0; trial < HRESET_TRIALS; trial++) begin
      int requests_before;
      do begin
        transfer(16'h0104, error, data, 1'b1);
        if (error) begin
          errors++;
          $display("FAIL hresetn trial %0d: write before the resets ended ERROR", trial);
        end
      end while (u_bridge.request != 1'b1);
      hclk_cycles(4);
      requests_before = bus_requests;
      rst_n = 1'b0;
      #(10_000 + (trial % 11) * 1_000);
      rst_n = 1'b1;
      fork
        begin
          #(trial * HRESET_STEP);
          hresetn = 1'b0;
          #(10_000 + (trial % 21) * 1_000);
          hresetn = 1'b1;
        end
      join
      do begin
        hclk_cycles(1);
      end while (channel_in_reset || hrst);
      hclk_cycles(20);
      if (bus_requests != requests_before) begin
        replays++;
        if (replays <= 5) begin
          $display("FAIL hresetn trial %0d (hresetn %0d ps after rst_n): the channel side ran %0d transfers that the host did not issue",
                   trial, trial * HRESET_STEP, bus_requests - requests_before);
        end
      end
      serial_before = serial;
      transfer(16'h0104, error, data);
      if (error || data != 32'hD000_0000 + serial_before + 1) begin
        errors++;
        $display("FAIL hresetn trial %0d: read after the resets gave 0x%08h (error %0b)", trial, data, error);
      end
    end
    $display("%0d of %0d hresetn timings after rst_n let the channel side run a transfer again", replays, HRESET_TRIALS);
    errors += replays;

    // RST_N AGAIN SHORTLY AFTER ITS RELEASE
    // A first reset is released at t: rst_n alone, the engine reset (rst_n
    // and hresetn), or rst_n alone with a 2 ns pulse of hresetn halfway to
    // the second reset. A write starts on the first hclk edge at or after
    // t + 0 to 16 ns, and rst_n falls again at t + 2 to 16 ns for 0.3 to
    // 3 ns, in both bins. A write answered ERROR must not be carried out
    // after the last reset, a write answered OKAY is carried out once, one
    // ended by hresetn at most once, no other transfer reaches the channel
    // side, and the next read ends OKAY with fresh data.
    for (int kind = 0; kind < 3; kind++) for (int bin = 0; bin < 2; bin++) begin
      clk_half = bin == 0 ? CLK_HALF_HI : CLK_HALF_LO;
      hclk_cycles(20);
      for (int w = 0; w < WRITE_STARTS; w++) begin
        for (int r = 0; r < SECOND_RESETS; r++) begin
          int write_at;
          int reset_at;
          int width;
          int requests_before;
          logic write_error;
          logic write_aborted;
          logic [15:0] write_addr;
          string outcome;
          write_at = w * WRITE_STEP;
          reset_at = SECOND_FIRST + r * SECOND_STEP;
          width = SECOND_WIDTHS[(w + r) % 4];
          write_addr = 16'h0100 + 16'(4 * ((w + r) % 8));
          double_trials++;
          // A few transfers first, so the request phase stands at either value
          for (int i = 0; i <= (w + r) % 3; i++) begin
            transfer(16'h0004, error, data);
          end
          hclk_cycles(2);
          rst_n = 1'b0;
          if (kind == 1) begin
            hresetn = 1'b0;
          end
          #(10_000 + ((w + r) % 11) * 1_000);
          rst_n = 1'b1;
          hresetn = 1'b1;
          writes_since_mark = 0;
          requests_before = bus_requests;
          fork
            begin
              #(write_at);
              @(posedge hclk);
              #(DRIVE);
              while (hrst) begin
                @(posedge hclk);
                #(DRIVE);
              end
              wdata = 32'h5A00_0000 + 32'(double_trials);
              transfer_or_reset(write_addr, write_error, write_aborted, 1'b1);
            end
            begin
              #(reset_at);
              rst_n = 1'b0;
              #(width);
              rst_n = 1'b1;
            end
            begin
              if (kind == 2) begin
                #(reset_at / 2);
                hresetn = 1'b0;
                #(2_000);
                hresetn = 1'b1;
              end
            end
          join
          do begin
            hclk_cycles(1);
          end while (channel_in_reset || !chan_hrst_n || hrst);
          hclk_cycles(20);
          if ((!write_aborted && write_error && writes_since_reset != 0)
              || (!write_aborted && !write_error && writes_since_mark != 1)
              || writes_since_mark > 1 || bus_requests - requests_before > writes_since_mark) begin
            double_faults++;
            faults_by[kind][bin]++;
            outcome = write_aborted ? "ended by hresetn" : write_error ? "answered ERROR" : "answered OKAY";
            if (double_faults <= 5) begin
              $display("FAIL second reset (first reset %0d, bin %0d, write at %0d ps, reset at %0d ps for %0d ps): write %s, carried out %0d times, %0d after the last reset, %0d other transfers",
                       kind, bin, write_at, reset_at, width, outcome,
                       writes_since_mark, writes_since_reset, bus_requests - requests_before - writes_since_mark);
            end
          end
          serial_before = serial;
          transfer(16'h0104, error, data);
          if (error || data != 32'hD000_0000 + serial_before + 1) begin
            errors++;
            $display("FAIL second reset (first reset %0d, bin %0d, write at %0d ps, reset at %0d ps): read after the resets gave 0x%08h (error %0b)",
                     kind, bin, write_at, reset_at, data, error);
          end
        end
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("second reset after %s: %0d faults of %0d in clk_hi, %0d of %0d in clk_lo",
               kind == 0 ? "rst_n" : kind == 1 ? "the engine reset" : "rst_n and hresetn",
               faults_by[kind][0], WRITE_STARTS * SECOND_RESETS, faults_by[kind][1], WRITE_STARTS * SECOND_RESETS);
    end
    $display("%0d of %0d second resets after a release let a write answered ERROR be carried out, or a write more than once",
             double_faults, double_trials);
    errors += double_faults;
    if (errors != 0) begin
      $fatal(1, "cdc_bridge bench failed with %0d errors", errors);
    end
    $display("cdc_bridge bench passed");
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $fatal(1, "cdc_bridge bench timed out");
  end

endmodule
