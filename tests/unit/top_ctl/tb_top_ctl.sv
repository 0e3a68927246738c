// Unit bench of the AHB slave, hclk registers, bridge, bin control and root gates.
module tb_top_ctl;

  localparam int HI_HALF = 455;             // ps
  localparam int LO_HALF = 625;
  localparam int HCLK_HALF = 1250;
  localparam int SCAN_HALF = 5000;
  localparam int DRIVE = 200;               // bench outputs change this long after hclk rises
  localparam int SHORTEST_PULSE = 454;      // half a clk_hi period, rounded down

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ = 16'h0010;
  localparam logic [15:0] ADDR_BIN = 16'h0014;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_RANGE = 16'h2000;   // channel 0 configuration, 256 words
  localparam logic [15:0] ADDR_PROGRAM = 16'h4000;
  localparam logic [15:0] ADDR_BITMAP = 16'h8000;
  localparam logic [15:0] ADDR_ERROR = 16'hF000;   // the responder answers ERROR from here up

  // CLOCKS AND RESETS
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  always #(HI_HALF) clk_hi = !clk_hi;
  always #(LO_HALF) clk_lo = !clk_lo;
  always #(HCLK_HALF) hclk = !hclk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  // AHB-LITE
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;

  // UNITS
  logic host_clk;
  logic hreset_n_sync;
  logic hrst;
  logic clk_rst_n;
  logic [1:0] root_enable;
  logic [1:0] root_enabled;
  logic root_hi_clk;
  logic root_lo_clk;
  logic [8:0] mux_clk;
  logic [8:0] sel_ack;
  logic chan_clk;
  logic chan_rst_n;
  logic chan_rst;
  logic chan_hrst_n;

  logic [15:0] decode_addr;
  logic decode_local;
  logic decode_error;
  logic [15:0] access_addr;
  logic local_write;
  logic channel_write_done;
  logic [31:0] access_wdata;
  logic [31:0] local_rdata;
  logic bridge_start;
  logic bridge_write;
  logic bridge_done;
  logic bridge_error;
  logic [31:0] bridge_rdata;
  logic channel_in_reset;

  logic bin;
  logic bin_running;
  logic bin_done;
  logic bin_refused;
  logic bin_request;
  logic bin_request_value;
  logic bin_busy;
  logic bin_hold;
  logic channel_hold;

  logic bus_req;
  logic bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_ack;
  logic bus_err;
  logic [31:0] bus_rdata;

  // CHANNEL-SIDE STIMULUS
  logic [9:0] status;
  logic [2:0] toggles;                      // refused, clear done, step done
  logic drained;
  logic [9:0] status_next = '0;
  logic [2:0] toggles_next = '0;
  logic drained_next = 1'b1;

  hte_hclk_bypass u_hclk_bypass (
    .hclk(hclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(host_clk)
  );

  hte_rst_sync u_hreset_sync (
    .clk(host_clk),
    .rst_n_in(hresetn),
    .rst_n_out(hreset_n_sync)
  );

  assign hrst = !hreset_n_sync;
  assign clk_rst_n = rst_n | hresetn;

  hte_clk_root u_root_hi (
    .clk(clk_hi),
    .clk_rst_n(clk_rst_n),
    .enable(root_enable[0]),
    .gated_clk(root_hi_clk),
    .enabled(root_enabled[0])
  );

  hte_clk_root u_root_lo (
    .clk(clk_lo),
    .clk_rst_n(clk_rst_n),
    .enable(root_enable[1]),
    .gated_clk(root_lo_clk),
    .enabled(root_enabled[1])
  );

  // Nine muxes with synchronizers of different depth, so the acknowledgements
  // arrive at different times. Mux 8 stands for the top's own.
  for (genvar m = 0; m < 9; m++) begin : gen_mux
    tb_clk_mux_model #(
      .STAGES(2 + m % 3)
    ) u_mux (
      .clk_hi(root_hi_clk),
      .clk_lo(root_lo_clk),
      .clk_rst_n(clk_rst_n),
      .sel(bin),
      .clk_out(mux_clk[m]),
      .sel_ack(sel_ack[m])
    );
  end

  assign chan_clk = mux_clk[8];

  hte_rst_sync u_channel_reset_sync (
    .clk(chan_clk),
    .rst_n_in(rst_n),
    .rst_n_out(chan_rst_n)
  );

  assign chan_rst = !chan_rst_n;

  hte_rst_sync u_channel_hreset_sync (
    .clk(host_clk),
    .rst_n_in(rst_n),
    .rst_n_out(chan_hrst_n)
  );

  hte_ahb_slave u_ahb_slave (
    .hclk(host_clk),
    .hrst(hrst),
    .hresetn(hresetn),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout),
    .ahb_hreadyout(hreadyout),
    .ahb_hrdata(hrdata),
    .ahb_hresp(hresp),
    .decode_addr(decode_addr),
    .decode_local(decode_local),
    .decode_error(decode_error),
    .access_addr(access_addr),
    .local_write(local_write),
    .channel_write_done(channel_write_done),
    .wdata(access_wdata),
    .local_rdata(local_rdata),
    .bridge_start(bridge_start),
    .bridge_write(bridge_write),
    .bridge_done(bridge_done),
    .bridge_error(bridge_error),
    .bridge_rdata(bridge_rdata)
  );

  hte_regs u_regs (
    .hclk(host_clk),
    .hrst(hrst),
    .decode_addr(decode_addr),
    .decode_local(decode_local),
    .decode_error(decode_error),
    .access_addr(access_addr),
    .local_write(local_write),
    .channel_write_done(channel_write_done),
    .wdata(access_wdata),
    .local_rdata(local_rdata),
    .channel_in_reset(channel_in_reset),
    .status(status),
    .step_done_toggle(toggles[0]),
    .clear_done_toggle(toggles[1]),
    .refused_toggle(toggles[2]),
    .bin(bin),
    .bin_running(bin_running),
    .bin_done(bin_done),
    .bin_refused(bin_refused),
    .bin_request(bin_request),
    .bin_request_value(bin_request_value),
    .bin_busy(bin_busy),
    .irq(irq)
  );

  hte_cdc_bridge u_bridge (
    .hclk(host_clk),
    .hrst(hrst),
    .channel_rst(!chan_hrst_n),
    .hold(bin_hold),
    .start(bridge_start),
    .write(bridge_write),
    .addr(access_addr),
    .wdata(access_wdata),
    .done(bridge_done),
    .done_error(bridge_error),
    .done_rdata(bridge_rdata),
    .channel_in_reset(channel_in_reset),
    .clk(chan_clk),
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

  hte_bin_ctrl u_bin_ctrl (
    .hclk(host_clk),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .request(bin_request),
    .request_value(bin_request_value),
    .busy(bin_busy),
    .refused(bin_refused),
    .done(bin_done),
    .running(bin_running),
    .drained(drained),
    .hold(bin_hold),
    .sel_ack(sel_ack),
    .root_enabled(root_enabled),
    .root_enable(root_enable),
    .bin(bin)
  );

  // ERROR COUNT
  bit engine_started = 1'b0;                // cleared while the engine reset is applied
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // CHANNEL-SIDE RESPONDER
  // A register file of 256 words behind the bus, reset with the channel.
  // Its answer comes after a random delay, or after long_delay cycles when
  // that is set, so that resets can land while a transfer is in flight.
  logic [31:0] registers [256];
  int long_delay = 0;
  int response_wait = 0;
  bit responding = 1'b0;
  logic [15:0] pending_addr;
  logic pending_we;
  logic [31:0] pending_wdata;
  int executed_writes = 0;
  int executed_in_hold = 0;
  int bus_requests = 0;

  int chan_edges = 0;

  always @(posedge chan_clk) begin
    chan_edges++;
  end

  always @(posedge chan_clk) begin
    status <= status_next;
    toggles <= toggles_next;
    drained <= drained_next && channel_hold;  // the core reports drained only under the hold
    bus_ack <= 1'b0;
    if (chan_rst) begin
      responding <= 1'b0;
      status <= '0;
      toggles <= '0;
      for (int i = 0; i < 256; i++) begin
        registers[i] <= '0;
      end
    end else begin
      if (bus_req) begin
        bus_requests++;
        if (responding) begin
          errors++;
          $display("FAIL at %0t ps: second bus request while one is open", $time);
        end
        if (channel_hold) begin
          executed_in_hold++;
        end
        responding <= 1'b1;
        pending_addr <= bus_addr;
        pending_we <= bus_we;
        pending_wdata <= bus_wdata;
        response_wait <= long_delay > 0 ? long_delay : $urandom_range(0, 5);
      end else if (responding) begin
        if (response_wait == 0) begin
          responding <= 1'b0;
          bus_ack <= 1'b1;
          bus_err <= pending_addr >= ADDR_ERROR;
          bus_rdata <= registers[pending_addr[9:2]];
          if (pending_we && pending_addr < ADDR_ERROR) begin
            registers[pending_addr[9:2]] <= pending_wdata;
            executed_writes++;
          end
        end else begin
          response_wait <= response_wait - 1;
        end
      end
    end
  end

  // AHB PROTOCOL CHECKS
  logic hresp_before = 1'b0;
  logic hreadyout_before = 1'b1;

  // Not under hresetn, where a power-up trial forces the slave's state
  always @(posedge hclk) begin
    if (hresetn && hresp && !hreadyout && hresp_before && !hreadyout_before) begin
      check(1'b0, "ERROR response longer than two cycles");
    end
    if (hresetn && hresp && hreadyout) begin
      check(hresp_before && !hreadyout_before, "ERROR response without its first cycle");
    end
    if (hresetn && hresp_before && !hreadyout_before) begin
      check(hresp && hreadyout, "first ERROR cycle not followed by the second");
    end
    hresp_before <= hresp;
    hreadyout_before <= hreadyout;
  end

  // CLOCK PULSE CHECKS
  // No root or mux output may carry a pulse shorter than half a clk_hi period,
  // except under the engine reset, which forces every mux to clk_hi at once.
  realtime rise_time [11];
  realtime fall_time [11];
  logic [10:0] watched_clk;

  assign watched_clk = {root_lo_clk, root_hi_clk, mux_clk};

  for (genvar w = 0; w < 11; w++) begin : gen_pulse
    always @(posedge watched_clk[w]) begin
      rise_time[w] = $realtime;
      if (engine_started && fall_time[w] > 0 && $realtime - fall_time[w] < SHORTEST_PULSE) begin
        errors++;
        $display("FAIL at %0t ps: short low pulse on clock %0d", $time, w);
      end
    end
    always @(negedge watched_clk[w]) begin
      fall_time[w] = $realtime;
      if (engine_started && rise_time[w] > 0 && $realtime - rise_time[w] < SHORTEST_PULSE) begin
        errors++;
        $display("FAIL at %0t ps: short high pulse on clock %0d", $time, w);
      end
    end
  end

  // BIN SEQUENCE CHECKS
  // clk_sel moves only with the channel held and drained and the new root
  // open, and a root closes only once all nine muxes show the bin.
  logic bin_before = 1'b0;
  logic [1:0] root_enabled_before = 2'b11;

  always @(posedge hclk) begin
    if (engine_started && bin != bin_before) begin
      check(channel_hold && drained, "clk_sel changed while the channel was not held and drained");
      check(root_enabled[bin], "clk_sel changed before the new root was open");
    end
    if (engine_started) begin
      for (int r = 0; r < 2; r++) begin
        if (root_enabled_before[r] && !root_enabled[r]) begin
          check(sel_ack == {9{bin}} && r != int'(bin), "a root closed before all nine muxes acknowledged");
        end
      end
    end
    bin_before <= bin;
    root_enabled_before <= root_enabled;
  end

  always @(posedge chan_clk) begin
    if (bus_req && channel_hold) begin
      check(1'b0, "bus request while the channel side was held");
    end
  end

  // AHB MASTER
  // Transfers go out back to back: the address phase of the next overlaps
  // the data phase of the current one, and a stalled data phase holds both.
  typedef struct {
    logic write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [31:0] rdata;
    logic error;
    int waits;
  } transfer_t;

  transfer_t queue [$];
  bit master_abort = 1'b0;

  task automatic run_queue();
    int next_address = 0;
    int in_data = -1;
    int waits = 0;
    bit address_driven;
    while (next_address < queue.size() || in_data >= 0) begin
      if (master_abort) begin
        break;
      end
      address_driven = next_address < queue.size();
      if (address_driven) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = queue[next_address].addr;
        hwrite = queue[next_address].write;
        hsize = queue[next_address].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (in_data >= 0) begin
        hwdata = queue[in_data].wdata;
      end
      @(posedge hclk);
      if (hreadyout) begin
        if (in_data >= 0) begin
          queue[in_data].rdata = hrdata;
          queue[in_data].error = hresp;
          queue[in_data].waits = waits;
        end
        waits = 0;
        in_data = address_driven ? next_address : -1;
        if (address_driven) begin
          next_address++;
        end
      end else begin
        waits++;
      end
      #(DRIVE);
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic push(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size = 3'd2);
    transfer_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.size = size;
    item.rdata = 'x;
    item.error = 1'bx;
    item.waits = 0;
    queue.push_back(item);
  endtask

  task automatic start_queue();
    @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [31:0] data, output logic error);
    queue.delete();
    push(1'b1, addr, data);
    start_queue();
    run_queue();
    error = queue[0].error;
  endtask

  task automatic read_word(input logic [15:0] addr, output logic [31:0] data, output logic error);
    queue.delete();
    push(1'b0, addr, '0);
    start_queue();
    run_queue();
    data = queue[0].rdata;
    error = queue[0].error;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    read_word(addr, data, error);
    check(!error && data === expected, $sformatf("%s: read 0x%08h (error %0b), expected 0x%08h", what, data, error, expected));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic error;
    write_word(addr, data, error);
    check(error === 1'b0, $sformatf("%s: write answered ERROR", what));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] data;
    logic error;
    int tries = 0;
    do begin
      read_word(ADDR_STATUS, data, error);
      tries++;
    end while (data[bit_index] !== value && tries < limit);
    check(data[bit_index] === value, $sformatf("%s: STATUS[%0d] never became %0b", what, bit_index, value));
  endtask

  // EXPECTED REGISTER FILE
  logic [31:0] expected [256];

  task automatic clear_expected();
    for (int i = 0; i < 256; i++) begin
      expected[i] = '0;
    end
  endtask

  // TESTS
  task automatic test_engine_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clear_expected();
    hclk_cycles(6);
    check(root_enable == 2'b11 && bin == 1'b0, "engine reset selects clk_hi with both roots open");
    rst_n = 1'b1;
    hclk_cycles(1);
    hresetn = 1'b1;
    engine_started = 1'b1;
    hclk_cycles(20);
    check(root_enable == 2'b01 && root_enabled == 2'b01, "the clk_lo root closes once all muxes acknowledge clk_hi");
    check(!bin_running, "no switch runs after the engine reset");
    check(!$isunknown({hreadyout, hresp, irq, bin, root_enable, bin_hold, channel_hold, bus_req}), "no control output is unknown after the engine reset");
  endtask

  // Power-up states of the slave are emulated by forcing its state and held
  // access at the start of an engine reset. HREADYOUT must be high from the
  // first hclk edge, nothing may run at the release, and the host's first
  // STATUS read must answer OKAY with no wait state.
  int slave_actions = 0;

  always @(posedge hclk) begin
    if (u_ahb_slave.bridge_start || u_ahb_slave.access_local) begin
      slave_actions++;
    end
  end

  task automatic test_power_up_states();
    int requests_before;                    // then the count at the release
    int actions_before;
    int low_edges;
    int bad_states = 0;
    for (int state_value = 0; state_value < 8; state_value++) begin
      for (int kind_value = 0; kind_value < 4; kind_value++) begin
        rst_n = 1'b0;
        hresetn = 1'b0;
        /* verilator lint_off ENUMVALUE */
        force u_ahb_slave.state = 3'(state_value);
        force u_ahb_slave.access_kind = 2'(kind_value);
        /* verilator lint_on ENUMVALUE */
        force u_ahb_slave.access_write = kind_value[0];
        force u_ahb_slave.access_addr = kind_value[1] ? ADDR_RANGE : ADDR_BIN;
        #1;
        release u_ahb_slave.state;
        release u_ahb_slave.access_kind;
        release u_ahb_slave.access_write;
        release u_ahb_slave.access_addr;
        low_edges = 0;
        repeat (16) begin
          @(posedge hclk);
          #(DRIVE);
          if (!hreadyout) begin
            low_edges++;
          end
        end
        requests_before = bus_requests;
        actions_before = slave_actions;
        rst_n = 1'b1;
        hresetn = 1'b1;
        hclk_cycles(12);
        requests_before = bus_requests - requests_before;
        actions_before = slave_actions - actions_before;
        queue.delete();
        push(1'b0, ADDR_STATUS, '0);
        start_queue();
        run_queue();
        if (low_edges != 0 || requests_before != 0 || actions_before != 0
            || queue[0].error !== 1'b0 || queue[0].waits != 0) begin
          bad_states++;
          $display("power-up state %0d, kind %0d: HREADYOUT low on %0d reset edges, %0d channel requests, %0d slave actions, first STATUS error %0b after %0d waits",
                   state_value, kind_value, low_edges, requests_before, actions_before,
                   queue[0].error, queue[0].waits);
        end
      end
    end
    check(bad_states == 0, $sformatf("%0d of 32 power-up states of the slave leave no defined state after the engine reset", bad_states));
    rst_n = 1'b0;
    hresetn = 1'b0;
    clear_expected();
  endtask

  task automatic test_local_registers();
    logic [31:0] data;
    logic error;
    expect_read(ADDR_ID, 32'h4854_4531, "ID");
    check(queue[0].waits == 0, "ID answers with no wait state");
    read_word(ADDR_STATUS, data, error);
    check(!error && data == 32'h0, $sformatf("STATUS after reset reads 0x%08h", data));
    expect_read(ADDR_IRQ, 32'h0, "IRQ after reset");
    expect_read(ADDR_BIN, 32'h0, "BIN after reset");
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic error;
    queue.delete();
    push(1'b0, ADDR_ID + 16'd2, '0);
    push(1'b0, ADDR_ID, '0, 3'd1);
    push(1'b1, ADDR_RANGE, 32'h1234, 3'd0);
    push(1'b0, ADDR_RANGE + 16'd1, '0);
    push(1'b0, ADDR_ERROR + 16'h10, '0);
    push(1'b1, ADDR_ERROR, 32'h5555, 3'd2);
    push(1'b0, ADDR_ID, '0);
    start_queue();
    run_queue();
    for (int i = 0; i < 6; i++) begin
      check(queue[i].error === 1'b1, $sformatf("illegal transfer %0d answered ERROR", i));
    end
    check(queue[6].error === 1'b0 && queue[6].rdata == 32'h4854_4531, "a transfer right after an ERROR completes");
    read_word(ADDR_RANGE, data, error);
    check(!error && data == 32'h0, "a byte write changed nothing");
  endtask

  task automatic test_channel_traffic(input int count);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] expected_data [$];
    queue.delete();
    for (int i = 0; i < count; i++) begin
      addr = ADDR_RANGE + 16'($urandom_range(0, 63) * 4);
      if ($urandom_range(0, 1) == 1) begin
        data = $urandom;
        push(1'b1, addr, data);
        expected[addr[9:2]] = data;
        expected_data.push_back('x);
      end else begin
        push(1'b0, addr, '0);
        expected_data.push_back(expected[addr[9:2]]);
      end
    end
    start_queue();
    run_queue();
    for (int i = 0; i < count; i++) begin
      check(queue[i].error === 1'b0, $sformatf("channel transfer %0d answered ERROR", i));
      if (!queue[i].write) begin
        check(queue[i].rdata === expected_data[i], $sformatf("channel read %0d at 0x%04h gave 0x%08h, expected 0x%08h", i, queue[i].addr, queue[i].rdata, expected_data[i]));
      end
    end
  endtask

  task automatic test_interrupts();
    logic [31:0] data;
    logic error;
    expect_write(ADDR_CONFIG, 32'h4, "CONFIG irq enable");
    expected[ADDR_CONFIG[9:2]] = 32'h4;
    check(!irq, "no interrupt without a pending bit");
    toggles_next[0] = !toggles_next[0];
    hclk_cycles(8);
    expect_read(ADDR_IRQ, 32'h1, "IRQ step done after a toggle");
    check(irq, "irq rises with a pending bit and the enable");
    toggles_next[1] = !toggles_next[1];
    toggles_next[2] = !toggles_next[2];
    hclk_cycles(8);
    expect_read(ADDR_IRQ, 32'hB, "IRQ clear done and refused");
    expect_write(ADDR_IRQ, 32'h9, "IRQ write one to clear");
    expect_read(ADDR_IRQ, 32'h2, "IRQ after clearing bits 0 and 3");
    expect_write(ADDR_CONFIG, 32'h0, "CONFIG irq disable");
    expected[ADDR_CONFIG[9:2]] = 32'h0;
    hclk_cycles(2);
    check(!irq, "irq falls with the enable");
    expect_write(ADDR_IRQ, 32'hF, "IRQ clear all");
    read_word(ADDR_IRQ, data, error);
    check(data == 32'h0, "IRQ reads zero after clearing");
  endtask

  // A refused BIN write shows in the STATUS read whose address phase is the
  // write's data phase, which STATUS answers with no wait state.
  task automatic refusal_seen_at_once(input string what);
    queue.delete();
    push(1'b1, ADDR_BIN, {31'd0, !bin});
    push(1'b0, ADDR_STATUS, '0);
    push(1'b0, ADDR_IRQ, '0);
    start_queue();
    run_queue();
    check(queue[1].error === 1'b0 && queue[1].waits == 0 && queue[1].rdata[9] === 1'b1 && queue[1].rdata[7] === 1'b0,
          $sformatf("%s: STATUS right after a refused BIN write reads 0x%08h after %0d waits", what, queue[1].rdata, queue[1].waits));
    check(queue[2].rdata[3] === 1'b1, $sformatf("%s: IRQ after a refused BIN write reads 0x%08h", what, queue[2].rdata));
    expect_write(ADDR_IRQ, 32'hF, "IRQ clear");
  endtask

  task automatic test_bin_refused();
    logic [31:0] data;
    logic error;
    status_next[0] = 1'b1;
    hclk_cycles(8);
    refusal_seen_at_once("step");
    expect_write(ADDR_BIN, 32'h1, "BIN write during a step");
    hclk_cycles(4);
    read_word(ADDR_STATUS, data, error);
    check(data[9] && !data[7] && !data[8], $sformatf("a switch during a step is refused, STATUS 0x%08h", data));
    expect_read(ADDR_IRQ, 32'h8, "IRQ refused");
    check(root_enable == 2'b01 && bin == 1'b0, "a refused switch leaves the clocks");
    status_next[0] = 1'b0;
    expect_write(ADDR_IRQ, 32'hF, "IRQ clear");
    hclk_cycles(8);
    expect_write(ADDR_CTRL, 32'h2, "CTRL clear after a refused switch");
    expected[ADDR_CTRL[9:2]] = 32'h2;
    read_word(ADDR_STATUS, data, error);
    check(!data[9], $sformatf("an answered CTRL request clears a refused switch from STATUS[9], STATUS 0x%08h", data));
    status_next[0] = 1'b1;
    hclk_cycles(8);
    expect_write(ADDR_BIN, 32'h1, "second BIN write during a step");
    hclk_cycles(4);
    read_word(ADDR_STATUS, data, error);
    check(data[9] && !data[7], $sformatf("a second switch during a step is refused, STATUS 0x%08h", data));
    status_next[0] = 1'b0;
    hclk_cycles(8);
    expect_write(ADDR_BIN, 32'h0, "BIN write of the current bin");
    hclk_cycles(4);
    read_word(ADDR_STATUS, data, error);
    check(!data[7] && !data[9], $sformatf("writing the current bin starts nothing and clears STATUS[9], STATUS 0x%08h", data));

    // A refusal on the channel side shows until a BIN write, and again with its next report
    status_next[9] = 1'b1;
    toggles_next[2] = !toggles_next[2];
    hclk_cycles(8);
    read_word(ADDR_STATUS, data, error);
    check(data[9], $sformatf("a channel refusal sets STATUS[9], STATUS 0x%08h", data));
    expect_write(ADDR_BIN, 32'h0, "BIN write after a channel refusal");
    hclk_cycles(4);
    read_word(ADDR_STATUS, data, error);
    check(!data[9], $sformatf("a BIN write clears STATUS[9] after a channel refusal, STATUS 0x%08h", data));
    toggles_next[2] = !toggles_next[2];
    hclk_cycles(8);
    read_word(ADDR_STATUS, data, error);
    check(data[9], $sformatf("a new channel refusal sets STATUS[9] again, STATUS 0x%08h", data));
    status_next[9] = 1'b0;
    expect_write(ADDR_IRQ, 32'hF, "IRQ clear");
    hclk_cycles(8);
  endtask

  // Unmapped addresses, the bitmaps while STATUS[4] is set and the running
  // program SRAM answer ERROR from the hclk side, with no wait state and no
  // request to the channel side.
  task automatic expect_immediate_error(input logic write, input logic [15:0] addr, input string what);
    int requests_before;
    requests_before = bus_requests;
    queue.delete();
    push(write, addr, 32'h5A5A_5A5A);
    start_queue();
    run_queue();
    hclk_cycles(8);
    check(queue[0].error === 1'b1 && queue[0].waits == 1 && bus_requests == requests_before,
          $sformatf("%s at 0x%04h: error %0b after %0d waits, %0d channel requests", what, addr, queue[0].error,
                    queue[0].waits, bus_requests - requests_before));
  endtask

  task automatic expect_bridged(input logic [15:0] addr, input string what);
    logic [31:0] data;
    logic error;
    int requests_before;
    requests_before = bus_requests;
    read_word(addr, data, error);
    check(error === 1'b0 && bus_requests == requests_before + 1, $sformatf("%s at 0x%04h reached the channel side", what, addr));
  endtask

  task automatic test_immediate_errors();
    expect_immediate_error(1'b1, 16'h0034, "unmapped write");
    expect_immediate_error(1'b0, 16'h0080, "unmapped read");
    expect_immediate_error(1'b0, 16'h0140, "unmapped read after the ranges");
    expect_immediate_error(1'b1, 16'h1FFC, "unmapped write below the partitions");
    expect_immediate_error(1'b0, 16'h5000, "unmapped read after the programs");
    expect_bridged(16'h0030, "STEP_COLS");
    expect_bridged(16'h007C, "OVERFLOW15");
    expect_bridged(ADDR_BITMAP, "bitmap read while idle");

    status_next[4] = 1'b1;
    hclk_cycles(8);
    expect_immediate_error(1'b0, ADDR_BITMAP + 16'h7FFC, "bitmap read while busy");
    expect_immediate_error(1'b1, ADDR_BITMAP, "bitmap write while busy");
    status_next[4] = 1'b0;
    hclk_cycles(8);
    expect_bridged(ADDR_BITMAP + 16'h0800, "bitmap read after busy");

    expect_write(ADDR_CONFIG, 32'h1, "CONFIG program 1");
    expected[ADDR_CONFIG[9:2]] = 32'h1;
    status_next[0] = 1'b1;
    hclk_cycles(8);
    expect_immediate_error(1'b1, ADDR_PROGRAM + 16'h0810, "write to the running program");
    expect_bridged(ADDR_PROGRAM + 16'h0010, "read of the other program");
    expect_write(ADDR_CONFIG, 32'h0, "CONFIG program 0 during the step");
    expected[ADDR_CONFIG[9:2]] = 32'h0;
    expect_immediate_error(1'b0, ADDR_PROGRAM + 16'h0800, "read of the running program after CONFIG changed");
    expect_bridged(ADDR_PROGRAM, "read of the next step's program");
    status_next[0] = 1'b0;
    hclk_cycles(8);
    expect_bridged(ADDR_PROGRAM + 16'h0800, "read of program 1 after the step");
  endtask

  task automatic test_bin_switch(input logic to_bin);
    logic [31:0] data;
    logic error;
    int writes_before;
    realtime done_time;
    realtime write_time;
    drained_next = 1'b0;
    expect_write(ADDR_BIN, {31'd0, to_bin}, "BIN write");
    hclk_cycles(2);
    read_word(ADDR_STATUS, data, error);
    check(data[7], "STATUS shows the switch running");

    // A write issued during the switch waits and completes after it
    writes_before = executed_writes;
    fork
      begin
        expect_write(ADDR_RANGE + 16'h40, 32'hC0FF_EE00 | 32'(to_bin), "write during the switch");
        write_time = $realtime;
      end
      begin
        hclk_cycles(30);
        check(executed_writes == writes_before, "no channel write runs while the switch waits for drained");
        check(bin == !to_bin, "clk_sel holds until the channel has drained");
        drained_next = 1'b1;
        wait (bin_done);
        done_time = $realtime;
      end
    join
    expected[ADDR_RANGE[9:2] + 16] = 32'hC0FF_EE00 | 32'(to_bin);
    check(write_time > done_time, "the held write completed after the switch");
    check(bin == to_bin && root_enable == (to_bin ? 2'b10 : 2'b01), "new bin selected and only its root open");
    read_word(ADDR_STATUS, data, error);
    check(!data[7] && data[8] == to_bin, $sformatf("STATUS after the switch 0x%08h", data));
    read_word(ADDR_IRQ, data, error);
    check(data[2], "IRQ bin switch done");
    expect_write(ADDR_IRQ, 32'hF, "IRQ clear");
    expect_read(ADDR_BIN, {31'd0, to_bin}, "BIN reads the current bin");
    test_channel_traffic(12);
  endtask

  task automatic test_channel_reset_alone();
    logic [31:0] data;
    logic error;
    logic current_bin;
    int edges_before;
    current_bin = bin;

    // Toggles high, so the reset that clears them makes edges
    toggles_next = 3'b111;
    hclk_cycles(10);
    expect_write(ADDR_IRQ, 32'hF, "IRQ clear before the channel reset");

    // Channel reset while a write is in flight
    long_delay = 40;
    fork
      begin
        write_word(ADDR_RANGE + 16'h8, 32'h7777_7777, error);
        check(error === 1'b1, "a transfer in flight at the channel reset answers ERROR");
      end
      begin
        hclk_cycles(8);
        rst_n = 1'b0;
      end
    join
    long_delay = 0;
    clear_expected();
    toggles_next = 3'b000;

    // In reset: hclk registers work, channel transfers answer ERROR
    wait_status(5, 1'b1, 10, "channel reset seen");
    refusal_seen_at_once("channel reset");
    expect_read(ADDR_ID, 32'h4854_4531, "ID during the channel reset");
    read_word(ADDR_RANGE, data, error);
    check(error === 1'b1, "a channel transfer during the reset answers ERROR");
    edges_before = chan_edges;
    hclk_cycles(20);
    check(chan_edges - edges_before > 30, "the channel clock runs through the channel reset");
    check(bin == current_bin && root_enable[current_bin] && !root_enable[!current_bin], "the channel reset keeps the bin and the roots");

    // Release, then an access in the first cycle after STATUS[5] clears
    rst_n = 1'b1;
    first_access_after_reset();
    read_word(ADDR_IRQ, data, error);
    check(data == 32'h0, $sformatf("the channel reset raised no interrupt, IRQ 0x%08h", data));
  endtask

  // STATUS is read back to back with a channel write behind it; once a read
  // shows STATUS[5] clear, the write in the next cycle must complete.
  task automatic first_access_after_reset();
    bit seen_clear = 1'b0;
    int tries = 0;
    while (!seen_clear && tries < 60) begin
      queue.delete();
      push(1'b0, ADDR_STATUS, '0);
      push(1'b1, ADDR_RANGE + 16'h20, 32'hA5A5_0000 + 32'(tries));
      push(1'b0, ADDR_RANGE + 16'h20, '0);
      start_queue();
      run_queue();
      seen_clear = queue[0].rdata[5] === 1'b0;
      tries++;
    end
    check(seen_clear, "STATUS[5] cleared after the channel reset");
    check(queue[1].error === 1'b0, "the write in the first cycle after STATUS[5] cleared completed");
    check(queue[2].error === 1'b0 && queue[2].rdata == 32'hA5A5_0000 + 32'(tries - 1), "and reads back");
    expected[ADDR_RANGE[9:2] + 8] = 32'hA5A5_0000 + 32'(tries - 1);
  endtask

  task automatic test_host_reset_alone();
    logic [31:0] data;
    logic error;
    logic current_bin;
    int writes_before;
    current_bin = bin;
    expect_write(ADDR_RANGE + 16'h30, 32'h1111_1111, "write before the host reset");
    expected[ADDR_RANGE[9:2] + 12] = 32'h1111_1111;
    toggles_next[0] = !toggles_next[0];
    hclk_cycles(8);
    read_word(ADDR_IRQ, data, error);
    check(data[0], "IRQ set before the host reset");

    // Host reset while a write is in flight
    long_delay = 30;
    writes_before = executed_writes;
    fork
      begin
        queue.delete();
        push(1'b1, ADDR_RANGE + 16'h30, 32'h2222_2222);
        start_queue();
        run_queue();
      end
      begin
        hclk_cycles(8);
        master_abort = 1'b1;
        hresetn = 1'b0;
      end
    join
    hsel = 1'b0;
    htrans = 2'b00;
    hclk_cycles(6);
    check(hreadyout, "HREADYOUT is high during the host reset");
    check(bin == current_bin && root_enable[current_bin] && !root_enable[!current_bin], "the host reset keeps the bin and the roots");

    // The launched write completes on the channel side
    hclk_cycles(20);
    check(executed_writes == writes_before + 1, "the channel side finished the write in flight");
    expected[ADDR_RANGE[9:2] + 12] = 32'h2222_2222;
    long_delay = 0;

    // Access in the first cycle after hresetn rises: its address phase is
    // sampled by the first hclk edge after the release
    master_abort = 1'b0;
    queue.delete();
    push(1'b0, ADDR_RANGE + 16'h30, '0);
    push(1'b1, ADDR_RANGE + 16'h34, 32'h3333_3333);
    push(1'b0, ADDR_IRQ, '0);
    hresetn = 1'b1;
    run_queue();
    check(queue[0].error === 1'b0 && queue[0].rdata == 32'h2222_2222, $sformatf("first access after the host reset read 0x%08h", queue[0].rdata));
    check(queue[1].error === 1'b0, "second access after the host reset");
    check(queue[2].rdata == 32'h0, "the host reset cleared IRQ");
    expected[ADDR_RANGE[9:2] + 13] = 32'h3333_3333;
    expect_read(ADDR_RANGE + 16'h34, 32'h3333_3333, "write after the host reset");
  endtask

  task automatic test_both_ranges();
    for (int i = 0; i < 64; i++) begin
      expect_read(ADDR_RANGE + 16'(4 * i), expected[int'(ADDR_RANGE[9:2]) + i], $sformatf("final read of word %0d", i));
    end
  endtask

  task automatic test_engine_reset_from_lo();
    if (!bin) begin
      test_bin_switch(1'b1);
    end
    engine_started = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(6);
    check(bin == 1'b0 && root_enable == 2'b11, "the engine reset returns to clk_hi with both roots open");
    hresetn = 1'b1;
    rst_n = 1'b1;
    hclk_cycles(1);
    engine_started = 1'b1;
    clear_expected();
    hclk_cycles(20);
    check(root_enable == 2'b01 && root_enabled == 2'b01 && sel_ack == 9'd0, "after the engine reset only the clk_hi root is open");
    test_channel_traffic(8);
  endtask

  // Shifted chains can present any value to the bin control; a BIN request
  // held on for the whole shift must leave the bin and the roots as they are.
  logic bin_before_scan;

  task automatic test_scan_shift();
    logic current_bin;
    current_bin = bin;
    bin_before_scan = bin;
    engine_started = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(posedge scan_clk);
    force u_bin_ctrl.request = 1'b1;
    force u_bin_ctrl.request_value = !bin_before_scan;
    force u_bin_ctrl.busy = 1'b0;
    repeat (20) @(posedge scan_clk);
    check(bin == current_bin && root_enable[current_bin] && !root_enable[!current_bin] && !bin_running, "the scan modes leave the bin and the roots");
    release u_bin_ctrl.request;
    release u_bin_ctrl.request_value;
    release u_bin_ctrl.busy;
    repeat (3) @(posedge scan_clk);
    test_mode = 1'b0;
    hclk_cycles(4);
    engine_started = 1'b1;
    check(bin == current_bin && !bin_running, "the bin control is idle after the scan modes");
    test_bin_switch(!current_bin);
  endtask

  initial begin
    hclk_cycles(2);
    $display("%0t ps: power-up states", $time);
    test_power_up_states();
    $display("%0t ps: engine reset", $time);
    test_engine_reset();
    $display("%0t ps: local registers", $time);
    test_local_registers();
    $display("%0t ps: errors", $time);
    test_errors();
    $display("%0t ps: channel traffic", $time);
    test_channel_traffic(40);
    $display("%0t ps: interrupts", $time);
    test_interrupts();
    $display("%0t ps: bin refused", $time);
    test_bin_refused();
    $display("%0t ps: immediate errors", $time);
    test_immediate_errors();
    $display("%0t ps: bin switch", $time);
    test_bin_switch(1'b1);
    $display("%0t ps: channel reset alone", $time);
    test_channel_reset_alone();
    $display("%0t ps: host reset alone", $time);
    test_host_reset_alone();
    $display("%0t ps: bin switch", $time);
    test_bin_switch(1'b0);
    test_channel_reset_alone();
    $display("%0t ps: both ranges", $time);
    test_both_ranges();
    $display("%0t ps: scan shift", $time);
    test_scan_shift();
    $display("%0t ps: engine reset from clk_lo", $time);
    test_engine_reset_from_lo();
    check(executed_in_hold == 0, "no transfer ran on the channel side while held");
    if (errors != 0) begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "top_ctl bench failed");
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  end

  initial begin
    #(15_000_000);
    $fatal(1, "top_ctl bench timed out");
  end

endmodule
