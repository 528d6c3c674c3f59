// Riverain-ILU top-level testbench

`timescale 1ns/1ps

module riverain_ilu_tb;
  import ilu_tb_pkg::*;

  // ports
  logic        clk = 0;
  logic        clk_ctrl = 0;
  logic        rst_n = 0;
  logic        base_valid = 0;
  logic        base_ready;
  logic [35:0] base_data = 0;
  logic        mode_valid = 0;
  logic        mode_ready;
  logic [15:0] mode_data = 0;
  logic        out_valid;
  logic        out_ready = 0;
  logic [53:0] out_data;
  logic        s_axi_aresetn = 0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = 0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  riverain_ilu dut (.*);

  // run state
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 7.142;
  longint cycle = 0;
  longint watchdog_cycles = 1500000;
  int     errors = 0;
  bit     outputs_defined = 0;
  int     done_expected = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("[%0.1f ns] ERROR %s: %s", $realtime, test_name, message);
    if (errors == 12) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void abandon(string message);
    $display("[%0.1f ns] ERROR %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL %s: %0d errors", test_name, errors + 1);
    $finish;
  endfunction

  // clocks from one process so that clk_ctrl rises on every other clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1;
      clk_ctrl = ~clk_ctrl;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) abandon($sformatf("watchdog at clk cycle %0d", cycle));

  // reset windows
  // rst_samples holds rst_n at the three previous clk edges. The core's
  // registers take their reset values at the third edge that samples rst_n
  // low, and leave reset at the third edge that samples it high.
  logic [2:0] rst_samples = 3'b111;
  bit         control_reset_previous = 0;
  longint     base_ready_edges = 0;
  longint     out_valid_edges = 0;

  longint rst_low_edge = 0;
  longint rst_high_edge = 0;

  always @(posedge clk) begin
    if (rst_samples[2] == 1'b0 && (base_ready || mode_ready || out_valid))
      fail($sformatf("core port active while the core is in reset at clk cycle %0d, rst_n low from %0d, high from %0d (base_ready %b mode_ready %b out_valid %b)",
                     cycle, rst_low_edge, rst_high_edge, base_ready, mode_ready, out_valid));
    if (!rst_n && rst_samples[0]) rst_low_edge <= cycle;
    if (rst_n && !rst_samples[0]) rst_high_edge <= cycle;
    rst_samples <= {rst_samples[1:0], rst_n};
    if (base_ready === 1'b1) base_ready_edges++;
    if (out_valid === 1'b1) out_valid_edges++;
  end

  // known outputs
  always @(posedge clk)
    if (outputs_defined && $isunknown({base_ready, mode_ready, out_valid, out_data, s_axi_awready, s_axi_wready,
                                       s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
                                       s_axi_rresp, scan_out}))
      fail("unknown value on an output");

  // AXI4-Lite monitor
  bit          write_address_open = 0;
  bit          write_data_open = 0;
  bit          read_open = 0;
  bit          response_waiting = 0;
  bit          read_waiting = 0;
  logic [1:0]  response_held = 0;
  logic [33:0] read_held = 0;

  always @(posedge clk_ctrl) begin
    if (control_reset_previous && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("AXI4-Lite port active while the control domain is in reset");
    if (s_axi_aresetn && !control_reset_previous) begin
      if (write_address_open && s_axi_awvalid && s_axi_awready)
        fail("second write address accepted before the write response");
      if (write_data_open && s_axi_wvalid && s_axi_wready)
        fail("second write data accepted before the write response");
      if (read_open && s_axi_arvalid && s_axi_arready)
        fail("second read address accepted before the read response");
      if (response_waiting && (!s_axi_bvalid || s_axi_bresp !== response_held))
        fail("write response changed before bready");
      if (read_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== read_held))
        fail("read response changed before rready");
      if (s_axi_bvalid && s_axi_bready && !(write_address_open && write_data_open))
        fail("write response without a complete write");
      if (s_axi_rvalid && s_axi_rready && !read_open)
        fail("read response without a read address");
      if (s_axi_bvalid && s_axi_bresp != 2'b00 && s_axi_bresp != 2'b10)
        fail($sformatf("write response %b is neither OKAY nor SLVERR", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp != 2'b00 && s_axi_rresp != 2'b10)
        fail($sformatf("read response %b is neither OKAY nor SLVERR", s_axi_rresp));
    end
    if (s_axi_awvalid && s_axi_awready) write_address_open <= 1;
    if (s_axi_wvalid && s_axi_wready) write_data_open <= 1;
    if (s_axi_bvalid && s_axi_bready) begin
      write_address_open <= 0;
      write_data_open <= 0;
    end
    if (s_axi_arvalid && s_axi_arready) read_open <= 1;
    if (s_axi_rvalid && s_axi_rready) read_open <= 0;
    response_waiting <= s_axi_bvalid && !s_axi_bready;
    response_held <= s_axi_bresp;
    read_waiting <= s_axi_rvalid && !s_axi_rready;
    read_held <= {s_axi_rresp, s_axi_rdata};
    if (!s_axi_aresetn) begin
      write_address_open <= 0;
      write_data_open <= 0;
      read_open <= 0;
      response_waiting <= 0;
      read_waiting <= 0;
    end
    control_reset_previous <= !s_axi_aresetn;
  end

  // stream sources
  // A source in reset presents random words, so that a port that accepts
  // anything while the core is in reset is seen.
  picture base_queue[$];
  picture mode_queue[$];
  picture sink_queue[$];
  int     base_index = 0;
  int     mode_index = 0;
  int     sink_index = 0;
  int     base_gap = 0;
  int     mode_gap = 0;
  int     out_stall = 0;
  bit     stall_bursts = 0;
  bit     base_probe = 0;
  bit     mode_probe = 0;
  bit     flush_request = 0;

  // base_ready must be high once the buffer of the next base row is free.
  // The tb sees a buffer as free two cycles after the first word of the
  // output row that no longer reads the row held in it has been taken.
  function automatic void check_base_ready();
    picture p;
    int stream_row;
    int free_row;
    if (base_queue.size() == 0 || sink_queue.size() == 0 || base_index == 0 || base_probe) return;
    p = base_queue[0];
    if (sink_queue[0] != p || p.aborted) return;
    stream_row = base_index / (p.base_width / 4);
    free_row = p.base_row_free[stream_row];
    if (free_row >= p.out_rows) return;
    if (free_row >= 0 && (p.row_taken_edge[free_row] < 0 || p.row_taken_edge[free_row] > cycle - 2)) return;
    if (base_ready !== 1'b1)
      fail($sformatf("%s: base_ready low at clk cycle %0d with base row %0d of the stream waiting, whose buffer is free since output row %0d",
                     p.name, cycle, stream_row, free_row));
  endfunction

  always @(posedge clk) begin
    if (rst_n && !flush_request) check_base_ready();
    if (!rst_n || flush_request) begin
      base_index = 0;
      base_probe = !rst_n;
      base_valid <= !rst_n;
      base_data <= {4'($urandom()), 32'($urandom())};
    end else begin
      if (base_valid && base_ready && !base_probe) begin
        if (base_index % (base_queue[0].base_width / 4) == base_queue[0].base_width / 4 - 1)
          base_queue[0].base_row_edge[base_index / (base_queue[0].base_width / 4)] = cycle;
        base_index++;
        if (base_index >= base_queue[0].base_words.size()) begin
          void'(base_queue.pop_front());
          base_index = 0;
        end
      end
      if (base_valid && !base_ready && !base_probe) begin
        // hold the word until it is taken
      end else if (base_queue.size() != 0 && $urandom_range(99) >= base_gap) begin
        base_valid <= 1;
        base_data <= base_queue[0].base_words[base_index];
      end else begin
        base_valid <= 0;
      end
      base_probe = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || flush_request) begin
      mode_index = 0;
      mode_probe = !rst_n;
      mode_valid <= !rst_n;
      mode_data <= 16'($urandom());
    end else begin
      if (mode_valid && mode_ready && !mode_probe) begin
        if (mode_index % mode_queue[0].mb_columns == mode_queue[0].mb_columns - 1)
          mode_queue[0].mode_row_edge[mode_index / mode_queue[0].mb_columns] = cycle;
        mode_index++;
        if (mode_index >= mode_queue[0].mode_words.size()) begin
          void'(mode_queue.pop_front());
          mode_index = 0;
        end
      end
      if (mode_valid && !mode_ready && !mode_probe) begin
        // hold the word until it is taken
      end else if (mode_queue.size() != 0 && $urandom_range(99) >= mode_gap) begin
        mode_valid <= 1;
        mode_data <= mode_queue[0].mode_words[mode_index];
      end else begin
        mode_valid <= 0;
      end
      mode_probe = 0;
    end
  end

  // output sink
  longint     present_edge = -1;
  bit         hold_check = 0;
  logic [53:0] held_data = 0;
  int         last_word_parity = -1;
  longint     release_last_at = -1;
  int         mismatches_shown = 0;

  function automatic string word_text(logic [53:0] word);
    return $sformatf("Y %0h %0h %0h %0h Cb %0h Cr %0h", word[8:0], word[17:9], word[26:18], word[35:27],
                     word[44:36], word[53:45]);
  endfunction

  // Check the spacing of output rows once a picture is delivered. Two rows
  // that saw no output stall, and whose input words had all been taken
  // before the first of them, start a word time per word plus two refill
  // reads apart.
  int luma_lanes = 0;

  function automatic void check_row_period(picture p);
    int row_cycles;
    int checked;
    longint inputs;
    if (p.aborted || luma_lanes == 0) return;
    row_cycles = p.words_per_row * (4 / luma_lanes) + 2;
    checked = 0;
    for (int y = 1; y < p.out_rows; y++) begin
      if (p.row_stalled[y - 1] || p.row_stalled[y] || p.row_taken_edge[y - 1] < 0) continue;
      inputs = p.inputs_taken_edge(y);
      if (inputs < 0 || inputs >= p.row_taken_edge[y - 1]) continue;
      checked++;
      if (p.row_taken_edge[y] - p.row_taken_edge[y - 1] != row_cycles)
        fail($sformatf("%s: output row %0d started %0d clk cycles after row %0d, expected %0d",
                       p.name, y, p.row_taken_edge[y] - p.row_taken_edge[y - 1], y - 1, row_cycles));
    end
    $display("[%0.1f ns] %s: %0d pairs of output rows %0d clk cycles apart", $realtime, p.name, checked, row_cycles);
  endfunction

  function automatic void check_word(logic [53:0] word);
    picture     p;
    logic [53:0] normal;
    bit          forced_zero;
    if (sink_queue.size() == 0) begin
      fail($sformatf("unexpected output word %h at clk cycle %0d", word, cycle));
      return;
    end
    p = sink_queue[0];
    normal = p.expected[sink_index];
    forced_zero = p.aborted && present_edge > p.abort_edge + 4;
    if (p.first_out_edge < 0) p.first_out_edge = cycle;
    if (sink_index % p.words_per_row == 0) p.row_taken_edge[sink_index / p.words_per_row] = cycle;
    if (p.aborted && word == 0) p.zero_words++;
    if (forced_zero ? word != 0 : (word != normal && !(p.aborted && word == 0))) begin
      fail($sformatf("%s word %0d (row %0d, word %0d of the row) at clk cycle %0d: expected %s, got %s",
                     p.name, sink_index, sink_index / p.words_per_row, sink_index % p.words_per_row, cycle,
                     forced_zero ? "zero after abort" : word_text(normal), word_text(word)));
    end
    sink_index++;
    if (sink_index >= p.expected.size()) begin
      p.last_out_edge = cycle;
      check_row_period(p);
      void'(sink_queue.pop_front());
      sink_index = 0;
    end
  endfunction

  int stall_burst_left = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sink_index = 0;
      present_edge = -1;
      hold_check = 0;
      out_ready <= 1;
    end else begin
      bit last_word;
      if (hold_check && (out_valid !== 1'b1 || out_data !== held_data))
        fail($sformatf("out_data or out_valid changed while out_valid was high and out_ready low (clk cycle %0d)", cycle));
      if (out_valid && present_edge < 0) present_edge = cycle - 1;
      if (out_ready !== 1'b1 && sink_queue.size() != 0)
        sink_queue[0].row_stalled[sink_index / sink_queue[0].words_per_row] = 1;
      if (out_valid && out_ready) begin
        check_word(out_data);
        present_edge = -1;
      end
      hold_check = out_valid && !out_ready;
      held_data = out_data;

      // choose out_ready for the next edge
      last_word = sink_queue.size() != 0 && sink_index == sink_queue[0].expected.size() - 1;
      stall_burst_left--;
      if (stall_bursts && stall_burst_left <= 0) begin
        stall_burst_left = 100 + $urandom_range(300);
        case ($urandom_range(3))
          0: out_stall = 0;
          1: out_stall = 20;
          2: out_stall = 60;
          default: out_stall = 97;
        endcase
      end
      if (last_word && release_last_at >= 0)
        out_ready <= cycle + 1 >= release_last_at;
      else if (last_word && last_word_parity >= 0)
        out_ready <= (cycle + 1) % 2 == last_word_parity;
      else
        out_ready <= $urandom_range(99) >= out_stall;
    end
  end

  // AXI4-Lite master
  longint write_data_edge = -1;
  longint write_response_edge = -1;

  // Drive requests a quarter clk period after an edge. Verilator applies
  // nonblocking assignments of a process woken by one clock before logic on
  // the other clock samples them, so driving on the edge would race.
  task automatic drive_point();
    #(period_ns / 4.0);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay,
                           output logic [1:0] response, output bit completed, output bit accepted);
    int count;
    bit address_done;
    bit data_done;
    bit finished;
    count = 0;
    address_done = 0;
    data_done = 0;
    completed = 0;
    accepted = 0;
    finished = 0;
    response = 2'b11;
    drive_point();
    forever begin
      s_axi_awvalid <= !address_done && count >= address_delay;
      s_axi_awaddr <= address;
      s_axi_wvalid <= !data_done && count >= data_delay;
      s_axi_wdata <= data;
      s_axi_wstrb <= strobe;
      s_axi_bready <= !finished && count >= response_delay;
      if (finished) return;
      @(posedge clk_ctrl);
      count++;
      if (s_axi_bvalid && s_axi_bready && address_done && data_done && s_axi_aresetn) begin
        response = s_axi_bresp;
        completed = 1;
        finished = 1;
        write_response_edge = cycle;
      end
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        write_data_edge = cycle;
      end
      accepted = address_done && data_done;
      if (!s_axi_aresetn) begin
        address_done = 1;
        data_done = 1;
        finished = 1;
      end
      if (count > 400) abandon($sformatf("AXI4-Lite write to %h got no response", address));
      drive_point();
    end
  endtask

  task automatic axi_read(input logic [7:0] address, input int address_delay, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response, output bit completed);
    int count;
    bit address_done;
    bit finished;
    count = 0;
    address_done = 0;
    completed = 0;
    finished = 0;
    data = 'x;
    response = 2'b11;
    drive_point();
    forever begin
      s_axi_arvalid <= !address_done && count >= address_delay;
      s_axi_araddr <= address;
      s_axi_rready <= !finished && count >= response_delay;
      if (finished) return;
      @(posedge clk_ctrl);
      count++;
      if (s_axi_rvalid && s_axi_rready && address_done && s_axi_aresetn) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        completed = 1;
        finished = 1;
      end
      if (s_axi_arvalid && s_axi_arready) address_done = 1;
      if (!s_axi_aresetn) begin
        address_done = 1;
        finished = 1;
      end
      if (count > 400) abandon($sformatf("AXI4-Lite read of %h got no response", address));
      drive_point();
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit completed;
    bit accepted;
    axi_write(address, data, strobe, 0, 0, 0, response, completed, accepted);
    if (!completed) fail($sformatf("write to %h lost", address));
    else if (response != 2'b00) fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read(address, 0, 0, data, response, completed);
    if (!completed) fail($sformatf("read of %h lost", address));
    else if (response != 2'b00) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // Read STATUS and compare the fields that are not negative.
  task automatic check_status(input int busy, input int error, input int pending, input int done, input string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if ((busy >= 0 && status[0] != busy[0]) || (error >= 0 && status[1] != error[0])
        || (pending >= 0 && status[2] != pending[0]) || (done >= 0 && status[31:16] != done[15:0])
        || status[15:3] != 0)
      fail($sformatf("%s: STATUS %h, expected busy %0d error %0d pending %0d done %0d", what, status,
                     busy, error, pending, done));
  endtask

  // pictures
  function automatic picture new_picture(string name, int width, int height, int scaled_w, int scaled_h,
                                         int out_w, int out_h);
    picture p;
    p = new(name, width, height, scaled_w, scaled_h, out_w, out_h);
    p.random_modes(50, 50, 30);
    return p;
  endfunction

  function automatic void set_field(picture p, bit bottom);
    p.field = 1;
    p.bottom = bottom;
    p.size_arrays();
    p.random_modes(50, 50, 0);
  endfunction

  // Draw a valid configuration with base width up to max_mb macroblocks.
  function automatic picture random_picture(string name, int max_mb);
    picture p;
    int width, height, scaled_w, scaled_h, left, top;
    width = 16 * $urandom_range(max_mb, 1);
    height = 32 * $urandom_range(2, 1);
    scaled_w = 3 * width / 2 + 2 * $urandom_range(width / 4);
    scaled_h = 3 * height / 2 + 4 * $urandom_range(height / 8);
    left = ($urandom_range(2) == 0) ? 2 * $urandom_range(12) : 0;
    top = ($urandom_range(2) == 0) ? 4 * $urandom_range(6) : 0;
    p = new(name, width, height, scaled_w, scaled_h,
            16 * $urandom_range((scaled_w + left + 15) / 16, 1),
            32 * $urandom_range((scaled_h + top + 31) / 32, 1));
    p.left_offset = left;
    p.top_offset = top;
    p.constrained_intra = $urandom_range(1);
    p.chroma_phase_x_plus1 = $urandom_range(1);
    p.chroma_phase_y_plus1 = $urandom_range(2);
    p.ref_chroma_phase_x_plus1 = $urandom_range(1);
    p.ref_chroma_phase_y_plus1 = $urandom_range(2);
    if ($urandom_range(3) == 0) begin
      p.field = 1;
      p.bottom = $urandom_range(1);
      p.size_arrays();
    end
    p.random_modes($urandom_range(100), $urandom_range(100), p.field ? 0 : $urandom_range(100));
    return p;
  endfunction

  function automatic void prepare(picture p);
    if (!p.config_ok()) begin
      $display("bench error: %s is not a valid configuration", p.describe());
      $finish;
    end
    p.random_samples();
    p.build();
    $display("[%0.1f ns] picture %s, %0d words", $realtime, p.describe(), p.expected.size());
  endfunction

  task automatic program_picture(picture p);
    write_register(ADDR_CONFIG, p.config_word());
    write_register(ADDR_BASE_SIZE, p.base_size_word());
    write_register(ADDR_SCALED_SIZE, p.scaled_size_word());
    write_register(ADDR_OUT_SIZE, p.out_size_word());
    write_register(ADDR_OFFSET, p.offset_word());
  endtask

  function automatic void expect_picture(picture p);
    p.start_edge = cycle;
    base_queue.push_back(p);
    mode_queue.push_back(p);
    sink_queue.push_back(p);
  endfunction

  task automatic start_picture(picture p);
    expect_picture(p);
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic string queue_head(ref picture queue[$]);
    return queue.size() == 0 ? "none" : queue[0].name;
  endfunction

  // Wait for every queued word and then for BUSY to fall.
  task automatic wait_idle(input string what);
    longint started;
    logic [31:0] status;
    int outstanding;
    started = cycle;
    outstanding = 0;
    foreach (sink_queue[i]) outstanding += sink_queue[i].expected.size();
    while (sink_queue.size() != 0 || base_queue.size() != 0 || mode_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - started > 20000 + 12 * outstanding)
        abandon($sformatf("%s: timeout at clk cycle %0d with output at %s word %0d, base at %s word %0d, modes at %s word %0d (base_valid %b base_ready %b mode_valid %b mode_ready %b out_valid %b)",
                          what, cycle, queue_head(sink_queue), sink_index, queue_head(base_queue), base_index,
                          queue_head(mode_queue), mode_index, base_valid, base_ready, mode_valid, mode_ready, out_valid));
    end
    for (int i = 0; i < 200; i++) begin
      read_register(ADDR_STATUS, status);
      if (!status[0]) break;
      if (i == 199) fail($sformatf("%s: BUSY still high after the last word", what));
    end
  endtask

  task automatic run_picture(picture p);
    program_picture(p);
    start_picture(p);
    wait_idle(p.name);
    done_expected++;
    check_status(0, 0, 0, done_expected, p.name);
    $display("[%0.1f ns] picture %s done, words %0d to %0d", $realtime, p.name, p.first_out_edge, p.last_out_edge);
  endtask

  // Wait until the sink has taken a number of words of the running picture.
  task automatic wait_words(int count);
    longint started;
    started = cycle;
    while (sink_queue.size() != 0 && sink_index < count) begin
      @(posedge clk);
      if (cycle - started > 200000) abandon("no progress on the output");
    end
  endtask

  // Make no picture start for a while.
  task automatic expect_quiet(int count, string what);
    longint ready_before;
    longint valid_before;
    ready_before = base_ready_edges;
    valid_before = out_valid_edges;
    wait_cycles(count);
    if (base_ready_edges != ready_before || out_valid_edges != valid_before)
      fail($sformatf("%s: the block took base words or presented output with no picture started", what));
  endtask

  // Drop the words queued for a picture that did not start.
  task automatic flush_streams();
    base_queue.delete();
    mode_queue.delete();
    sink_queue.delete();
    @(posedge clk);
    flush_request = 1;
    @(posedge clk);
    flush_request = 0;
    sink_index = 0;
  endtask

  task automatic abort_picture();
    picture p;
    if (sink_queue.size() != 0) begin
      p = sink_queue[0];
      p.aborted = 1;
      p.abort_edge = 64'h3FFF_FFFF_FFFF;
    end
    write_register(ADDR_CTRL, 32'h2);
    if (p != null) p.abort_edge = write_response_edge;
  endtask

  // resets
  task automatic core_reset(int length, real fall_fraction, real rise_fraction);
    @(posedge clk);
    #(period_ns * fall_fraction);
    rst_n = 0;
    base_queue.delete();
    mode_queue.delete();
    sink_queue.delete();
    repeat (length) @(posedge clk);
    #(period_ns * rise_fraction);
    rst_n = 1;
  endtask

  longint control_reset_begin = -1;

  // Hold s_axi_aresetn low for a number of clk_ctrl edges, optionally with
  // requests on every channel.
  task automatic control_reset(int length, bit probe);
    @(posedge clk_ctrl);
    drive_point();
    s_axi_aresetn <= 0;
    control_reset_begin = cycle + 2;
    if (probe) begin
      s_axi_awvalid <= 1;
      s_axi_awaddr <= ADDR_CONFIG;
      s_axi_wvalid <= 1;
      s_axi_wdata <= 32'hFFFF_FFFF;
      s_axi_wstrb <= 4'hF;
      s_axi_arvalid <= 1;
      s_axi_araddr <= ADDR_CONFIG;
      s_axi_bready <= 1;
      s_axi_rready <= 1;
    end
    repeat (length) @(posedge clk_ctrl);
    drive_point();
    s_axi_aresetn <= 1;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_arvalid <= 0;
    s_axi_bready <= 0;
    s_axi_rready <= 0;
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic check_reset_registers(string what);
    expect_register(ADDR_CONFIG, CONFIG_RESET, what);
    expect_register(ADDR_BASE_SIZE, 0, what);
    expect_register(ADDR_SCALED_SIZE, 0, what);
    expect_register(ADDR_OUT_SIZE, 0, what);
    expect_register(ADDR_OFFSET, 0, what);
    expect_register(ADDR_CTRL, 0, what);
  endtask

  task automatic check_programmed(picture p, string what);
    expect_register(ADDR_CONFIG, p.config_word(), what);
    expect_register(ADDR_BASE_SIZE, p.base_size_word(), what);
    expect_register(ADDR_SCALED_SIZE, p.scaled_size_word(), what);
    expect_register(ADDR_OUT_SIZE, p.out_size_word(), what);
    expect_register(ADDR_OFFSET, p.offset_word(), what);
  endtask

  function automatic void require_cover(picture p, cover_t point, string what);
    if (p.reached[point] == 0) fail($sformatf("%s: the picture does not reach %s", p.name, what));
  endfunction

  // Copy a picture's configuration into a new picture with new content.
  function automatic picture same_config(picture p, string name);
    picture q;
    q = new(name, p.base_width, p.base_height, p.scaled_width, p.scaled_height, p.out_width, p.out_height);
    q.left_offset = p.left_offset;
    q.top_offset = p.top_offset;
    q.constrained_intra = p.constrained_intra;
    q.chroma_phase_x_plus1 = p.chroma_phase_x_plus1;
    q.chroma_phase_y_plus1 = p.chroma_phase_y_plus1;
    q.ref_chroma_phase_x_plus1 = p.ref_chroma_phase_x_plus1;
    q.ref_chroma_phase_y_plus1 = p.ref_chroma_phase_y_plus1;
    q.field = p.field;
    q.bottom = p.bottom;
    q.size_arrays();
    q.random_modes(50, 50, q.field ? 0 : 30);
    return q;
  endfunction

  task automatic wait_not_pending(string what);
    logic [31:0] status;
    longint started;
    started = cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if (!status[2]) return;
      if (cycle - started > 300000) abandon($sformatf("%s: start still pending", what));
    end
  endtask

  task automatic wait_streams(string what);
    longint started;
    started = cycle;
    while (sink_queue.size() != 0 || base_queue.size() != 0 || mode_queue.size() != 0) begin
      @(posedge clk);
      if (cycle - started > 200000) abandon($sformatf("%s: streams did not finish", what));
    end
  endtask

  // Hold the last word of the running picture until released.
  task automatic hold_last_word(output longint release_edge);
    longint started;
    started = cycle;
    release_last_at = 64'h3FFF_FFFF_FFFF;
    while (!(sink_queue.size() != 0 && sink_index == sink_queue[0].expected.size() - 1 && out_valid === 1'b1)) begin
      @(posedge clk);
      if (cycle - started > 200000) abandon("last word never presented");
    end
    release_edge = cycle + 4;
    release_last_at = release_edge;
  endtask

  // Measure the clk edges from issuing a write to its data handshake.
  task automatic measure_write_latency(output longint latency);
    longint issue;
    logic [31:0] value;
    read_register(ADDR_CONFIG, value);
    @(posedge clk_ctrl);
    issue = cycle;
    write_register(ADDR_CONFIG, value);
    latency = write_data_edge - issue;
    $display("[%0.1f ns] write data accepted %0d clk edges after issue", $realtime, latency);
  endtask

  function automatic logic [15:0] row_pattern(int q, int m);
    logic [2:0] flags;
    case (q % 8)
      0: flags = 3'b101;
      1: flags = 3'b010;
      2: flags = (m % 2 == 0) ? 3'b001 : 3'b000;
      3: flags = (m % 2 == 0) ? 3'b000 : 3'b011;
      4: flags = (m % 2 == 0) ? 3'b110 : 3'b100;
      5: flags = 3'b101;
      6: flags = (m == 1) ? 3'b101 : ((m == 0) ? 3'b000 : 3'b010);
      default: flags = (m == 0) ? 3'b001 : 3'b010;
    endcase
    return {13'(q * 37 + m * 5 + 1), flags};
  endfunction

  // sustained 1080p row geometry at full rate
  task automatic test_workload();
    picture p;
    logic [31:0] capability;
    int lanes;
    longint issued;
    longint span;
    longint luma;

    read_register(ADDR_CAPABILITY, capability);
    lanes = capability[3:0];
    if (capability[31:8] != 0 || capability[7:4] != 2 || (lanes != 2 && lanes != 4))
      fail($sformatf("CAPABILITY reads %h", capability));
    $display("FIGURE luma_lanes %0d", lanes);

    p = new_picture("workload", 960, 32, 1920, 64, 1920, 64);
    prepare(p);
    program_picture(p);
    issued = cycle;
    start_picture(p);
    wait_idle(p.name);
    done_expected++;
    check_status(0, 0, 0, done_expected, p.name);

    span = p.last_out_edge - p.first_out_edge + 1;
    luma = 4 * p.expected.size();
    $display("[%0.1f ns] workload: %0d words, first at clk cycle %0d, last at %0d, start write at %0d",
             $realtime, p.expected.size(), p.first_out_edge, p.last_out_edge, issued);
    $display("FIGURE luma_per_kcycle %0d", luma * 1000 / span);
    $display("FIGURE luma_per_lane_kcycle %0d", luma * 1000 / span / (lanes == 0 ? 1 : lanes));
    $display("FIGURE cycles %0d", p.last_out_edge - issued);
    if (luma * 1000 / span > 1000 * lanes) fail("more luma samples per cycle than lanes");
  endtask

  // ratio 1.5, cropping, field pictures and chroma phases
  task automatic test_ratio15();
    picture p;
    int combination [6][4] = '{'{0, 0, 0, 0}, '{1, 1, 1, 1}, '{0, 2, 1, 0}, '{1, 0, 0, 2}, '{1, 2, 0, 1}, '{0, 1, 1, 2}};

    p = new_picture("ratio15_720p", 864, 32, 1296, 48, 1280, 32);
    prepare(p);
    run_picture(p);

    p = new_picture("crop_15", 32, 32, 48, 48, 64, 64);
    p.left_offset = 20;
    p.top_offset = 24;
    prepare(p);
    run_picture(p);

    p = new_picture("crop_20", 48, 32, 96, 64, 80, 64);
    p.left_offset = 40;
    p.top_offset = 16;
    prepare(p);
    run_picture(p);

    p = new_picture("smallest", 16, 32, 24, 48, 16, 32);
    prepare(p);
    run_picture(p);

    p = new_picture("field_top", 48, 64, 72, 96, 80, 96);
    p.top_offset = 8;
    set_field(p, 0);
    prepare(p);
    run_picture(p);

    p = new_picture("field_bottom", 32, 64, 64, 128, 64, 128);
    p.left_offset = 4;
    set_field(p, 1);
    prepare(p);
    run_picture(p);

    p = new_picture("field_bottom_crop", 32, 64, 48, 96, 48, 64);
    p.left_offset = 6;
    p.top_offset = 12;
    set_field(p, 1);
    prepare(p);
    run_picture(p);

    foreach (combination[k]) begin
      p = new_picture($sformatf("phase_%0d", k), 32, 32, (k % 2 == 0) ? 48 : 64, (k % 2 == 0) ? 48 : 64, 64, 64);
      p.chroma_phase_x_plus1 = combination[k][0];
      p.chroma_phase_y_plus1 = combination[k][1];
      p.ref_chroma_phase_x_plus1 = combination[k][2];
      p.ref_chroma_phase_y_plus1 = combination[k][3];
      if (k >= 4) begin
        p.base_height = 64;
        p.scaled_height = (k % 2 == 0) ? 96 : 128;
        p.out_height = 128;
        set_field(p, k % 2);
      end
      prepare(p);
      run_picture(p);
    end

    // chroma phases at their extremes, which keep chroma rows longest behind luma
    p = new_picture("phase_extreme", 48, 32, 88, 52, 96, 64);
    p.constrained_intra = 1;
    p.chroma_phase_x_plus1 = 0;
    p.chroma_phase_y_plus1 = 0;
    p.ref_chroma_phase_x_plus1 = 1;
    p.ref_chroma_phase_y_plus1 = 2;
    prepare(p);
    run_picture(p);
  endtask

  // macroblock modes: constrained intra corners, transform edges, field pairs
  task automatic test_modes();
    picture p;

    p = new_picture("ci_corners", 64, 64, 128, 128, 128, 128);
    p.constrained_intra = 1;
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++)
        p.set_mode(q, m, {13'($urandom()), 1'b0, 1'($urandom_range(1)), 1'(!(q % 2 == 1 && m % 2 == 1))});
    prepare(p);
    run_picture(p);
    require_cover(p, COVER_CI_DIAGONAL_UP_LEFT, "an up-left diagonal corner");
    require_cover(p, COVER_CI_DIAGONAL_UP_RIGHT, "an up-right diagonal corner");
    require_cover(p, COVER_CI_DIAGONAL_DOWN_LEFT, "a down-left diagonal corner");
    require_cover(p, COVER_CI_DIAGONAL_DOWN_RIGHT, "a down-right diagonal corner");
    $display("  cover %s", p.cover_text());

    p = new_picture("ci_corners_15", 64, 64, 96, 96, 96, 96);
    p.constrained_intra = 1;
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++)
        p.set_mode(q, m, {13'($urandom()), 1'b0, 1'($urandom_range(1)), 1'((q + m) % 3 != 1)});
    prepare(p);
    run_picture(p);
    require_cover(p, COVER_CI_SUBSTITUTE, "a constrained intra substitution");
    $display("  cover %s", p.cover_text());

    p = new_picture("residual_edges", 64, 64, 112, 112, 112, 96);
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++)
        p.set_mode(q, m, {13'($urandom()), 1'b0, 1'(m % 2), 1'b0});
    prepare(p);
    run_picture(p);
    require_cover(p, COVER_RESIDUAL_EDGE_4X4, "a 4x4 transform edge");
    require_cover(p, COVER_RESIDUAL_EDGE_8X8, "an 8x8 transform edge");
    require_cover(p, COVER_CHROMA_EDGE_IN_8X8, "a chroma 4x4 edge in an 8x8 macroblock");
    $display("  cover %s", p.cover_text());

    p = new_picture("field_pairs", 48, 64, 96, 128, 96, 128);
    p.constrained_intra = 1;
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++)
        p.set_mode(q, m, {13'($urandom()), 1'((q / 2 + m) % 2 == 0), 1'($urandom_range(1)),
                          1'($urandom_range(2) != 0)});
    prepare(p);
    run_picture(p);
    require_cover(p, COVER_FIELD_PAIR_PARITY, "a residual tap of the other field parity");
    $display("  cover %s", p.cover_text());

    p = new_picture("field_pairs_15", 32, 64, 48, 96, 48, 96);
    p.top_offset = 4;
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++)
        p.set_mode(q, m, {13'($urandom()), 1'((q / 2) % 2 == 0), 1'($urandom_range(1)), 1'(m % 2)});
    prepare(p);
    run_picture(p);
    require_cover(p, COVER_FIELD_PAIR_PARITY, "a residual tap of the other field parity");
    $display("  cover %s", p.cover_text());

    p = new_picture("mb_rows", 48, 128, 72, 192, 80, 192);
    p.constrained_intra = 1;
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++)
        p.set_mode(q, m, row_pattern(q, m));
    prepare(p);
    run_picture(p);
    $display("  cover %s", p.cover_text());
  endtask

  // random configurations with input gaps and output stalls
  task automatic test_stalls();
    picture p;
    int pictures;
    base_gap = 10 + $urandom_range(50);
    mode_gap = 10 + $urandom_range(70);
    stall_bursts = 1;
    $display("[%0.1f ns] base gaps %0d%%, mode gaps %0d%%, output stalls in bursts", $realtime, base_gap, mode_gap);
    pictures = 0;
    for (int i = 0; i < 7; i++) begin
      p = random_picture($sformatf("random_%0d", i), 4);
      prepare(p);
      if (pictures != 0 && $urandom_range(1) == 0) begin
        wait_idle("random pictures");
        done_expected += pictures;
        pictures = 0;
        check_status(0, 0, 0, done_expected, "random pictures");
      end
      wait_not_pending(p.name);
      program_picture(p);
      start_picture(p);
      pictures++;
    end
    wait_idle("random pictures");
    done_expected += pictures;
    check_status(0, 0, 0, done_expected, "random pictures");
    stall_bursts = 0;
    out_stall = 0;
    base_gap = 0;
    mode_gap = 0;
  endtask

  // back-to-back pictures, pending starts and aborts
  task automatic test_sequence();
    picture a;
    picture b;
    picture bad;
    logic [31:0] status;

    // next configuration written while a picture runs
    a = new_picture("back_a", 64, 64, 128, 128, 128, 128);
    b = random_picture("back_b", 3);
    prepare(a);
    prepare(b);
    program_picture(a);
    start_picture(a);
    wait_not_pending(a.name);
    program_picture(b);
    check_status(1, 0, 0, done_expected, "back_b programmed while back_a runs");
    start_picture(b);
    check_status(1, 0, 1, done_expected, "START while busy");
    wait_idle("back-to-back");
    done_expected += 2;
    check_status(0, 0, 0, done_expected, "back-to-back");

    // START while a start is pending
    a = new_picture("pending_a", 64, 64, 96, 96, 96, 96);
    b = random_picture("pending_b", 3);
    prepare(a);
    prepare(b);
    program_picture(a);
    start_picture(a);
    wait_not_pending(a.name);
    program_picture(b);
    start_picture(b);
    write_register(ADDR_CTRL, 32'h1);
    check_status(1, 0, 1, done_expected, "START while pending");
    wait_idle("START while pending");
    done_expected += 2;
    check_status(0, 0, 0, done_expected, "START while pending");
    expect_quiet(200, "START while pending");

    // abort in mid-picture, then a clean picture
    out_stall = 30;
    a = new_picture("abort_a", 64, 64, 128, 128, 128, 128);
    prepare(a);
    program_picture(a);
    start_picture(a);
    wait_words(a.expected.size() / 3);
    abort_picture();
    wait_idle("abort_a");
    check_status(0, 0, 0, done_expected, "after abort");
    $display("[%0.1f ns] abort_a: abort response at clk cycle %0d, %0d zero words", $realtime,
             a.abort_edge, a.zero_words);
    if (a.zero_words == 0) fail("abort_a: no word was zeroed by the abort");
    b = random_picture("after_abort", 3);
    prepare(b);
    run_picture(b);

    // abort with a start pending
    a = new_picture("abort_pending_a", 64, 64, 96, 128, 112, 128);
    b = random_picture("abort_pending_b", 3);
    prepare(a);
    prepare(b);
    program_picture(a);
    start_picture(a);
    wait_not_pending(a.name);
    program_picture(b);
    start_picture(b);
    wait_words(a.expected.size() / 4);
    abort_picture();
    wait_idle("abort with a start pending");
    done_expected += 1;
    check_status(0, 0, 0, done_expected, "abort with a start pending");

    // START and ABORT in one write
    a = new_picture("start_abort_a", 64, 64, 128, 128, 128, 128);
    b = random_picture("start_abort_b", 3);
    prepare(a);
    prepare(b);
    program_picture(a);
    start_picture(a);
    wait_not_pending(a.name);
    program_picture(b);
    wait_words(a.expected.size() / 2);
    expect_picture(b);
    a.aborted = 1;
    a.abort_edge = 64'h3FFF_FFFF_FFFF;
    write_register(ADDR_CTRL, 32'h3);
    a.abort_edge = write_response_edge;
    wait_idle("START and ABORT");
    done_expected += 1;
    check_status(0, 0, 0, done_expected, "START and ABORT in one write");
    out_stall = 0;

    // ABORT while idle
    write_register(ADDR_CTRL, 32'h2);
    check_status(0, 0, 0, done_expected, "ABORT while idle");
    expect_quiet(100, "ABORT while idle");

    // done and the next start at both clk phases
    for (int parity = 0; parity < 2; parity++) begin
      a = new_picture($sformatf("phase_a_%0d", parity), 32, 32, 64, 64, 64, 64);
      b = random_picture($sformatf("phase_b_%0d", parity), 2);
      prepare(a);
      prepare(b);
      program_picture(a);
      start_picture(a);
      wait_not_pending(a.name);
      program_picture(b);
      start_picture(b);
      last_word_parity = parity;
      wait_idle("done at both phases");
      last_word_parity = -1;
      done_expected += 2;
      check_status(0, 0, 0, done_expected, "done at both phases");
      if (a.last_out_edge % 2 != parity) fail("bench: last word not taken at the chosen clk phase");
    end

    // refused start at both clk phases
    for (int parity = 0; parity < 2; parity++) begin
      a = new_picture($sformatf("error_a_%0d", parity), 32, 32, 64, 64, 64, 64);
      bad = new("refused", 24, 32, 48, 48, 64, 64);
      prepare(a);
      program_picture(a);
      start_picture(a);
      wait_not_pending(a.name);
      program_picture(bad);
      write_register(ADDR_CTRL, 32'h1);
      last_word_parity = parity;
      wait_idle("error at both phases");
      last_word_parity = -1;
      done_expected += 1;
      wait_not_pending("refused start");
      check_status(0, 1, 0, done_expected, "refused start after a picture");
      expect_quiet(60, "refused start");
    end
    b = random_picture("clears_error", 2);
    prepare(b);
    run_picture(b);
  endtask

  // core reset alone
  task automatic test_core_reset();
    picture a;
    picture b;
    picture bad;
    logic [31:0] value;

    // in mid-picture, with a register read while the core is in reset
    base_gap = 10;
    out_stall = 20;
    a = new_picture("core_a", 64, 64, 112, 128, 128, 128);
    a.left_offset = 8;
    a.constrained_intra = 1;
    a.chroma_phase_x_plus1 = 1;
    prepare(a);
    program_picture(a);
    start_picture(a);
    wait_words(1000);
    fork
      core_reset(8, 0.3, 0.6);
      begin
        wait_cycles(3);
        expect_register(ADDR_CONFIG, a.config_word(), "read during core reset");
      end
    join
    wait_cycles(2);
    check_status(0, 0, 0, done_expected, "first access after core reset");
    check_programmed(a, "registers after core reset");
    expect_quiet(100, "after core reset");
    b = same_config(a, "core_b");
    prepare(b);
    start_picture(b);
    wait_idle(b.name);
    done_expected++;
    check_status(0, 0, 0, done_expected, b.name);
    base_gap = 0;
    out_stall = 0;

    // START in the first cycle after a core reset, at both clk_ctrl phases of the release
    for (int phase = 0; phase < 2; phase++) begin
      a = random_picture($sformatf("core_c_%0d", phase), 3);
      prepare(a);
      program_picture(a);
      start_picture(a);
      wait_words(50);
      while (cycle % 2 != phase) @(posedge clk);
      core_reset(8, 0.5, 0.4);
      b = same_config(a, $sformatf("core_d_%0d", phase));
      prepare(b);
      wait_cycles(2);
      start_picture(b);
      wait_idle(b.name);
      done_expected++;
      check_status(0, 0, 0, done_expected, b.name);
    end

    // core reset clears ERROR
    bad = new("refused", 32, 32, 48, 48, 64, 64);
    bad.ref_chroma_phase_y_plus1 = 3;
    program_picture(bad);
    write_register(ADDR_CTRL, 32'h1);
    wait_not_pending("refused start");
    check_status(0, 1, 0, done_expected, "refused start");
    core_reset(8, 0.5, 0.5);
    wait_cycles(2);
    check_status(0, 0, 0, done_expected, "ERROR after core reset");

    // core reset drops a pending start
    a = new_picture("core_pending_a", 64, 64, 128, 128, 128, 128);
    b = random_picture("core_pending_b", 3);
    prepare(a);
    program_picture(a);
    start_picture(a);
    wait_not_pending(a.name);
    program_picture(b);
    write_register(ADDR_CTRL, 32'h1);
    check_status(1, 0, 1, done_expected, "start pending before core reset");
    core_reset(8, 0.7, 0.2);
    wait_cycles(2);
    check_status(0, 0, 0, done_expected, "pending start after core reset");
    expect_quiet(300, "pending start after core reset");

    b = random_picture("core_clean", 3);
    prepare(b);
    run_picture(b);
  endtask

  // control reset alone
  task automatic test_control_reset();
    picture a;
    picture b;
    longint latency;
    longint issue;
    longint release_edge;
    longint ready_before;
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    bit accepted;
    bit ran;
    bit seen_zero;

    // in mid-picture, with requests on every channel during the reset
    out_stall = 25;
    a = new_picture("control_a", 64, 64, 112, 128, 128, 128);
    a.left_offset = 6;
    a.top_offset = 8;
    a.constrained_intra = 1;
    a.chroma_phase_x_plus1 = 1;
    a.ref_chroma_phase_y_plus1 = 2;
    prepare(a);
    program_picture(a);
    start_picture(a);
    wait_words(800);
    control_reset(4, 1);
    check_reset_registers("first access after control reset");
    done_expected = 0;
    check_status(1, 0, 0, 0, "picture running after control reset");
    wait_idle(a.name);
    done_expected = 1;
    check_status(0, 0, 0, done_expected, "picture finished after control reset");
    expect_quiet(200, "after control reset");
    out_stall = 0;

    // control reset drops a pending start
    a = new_picture("control_pending_a", 64, 64, 128, 128, 128, 128);
    b = random_picture("control_pending_b", 3);
    prepare(a);
    program_picture(a);
    start_picture(a);
    wait_not_pending(a.name);
    program_picture(b);
    write_register(ADDR_CTRL, 32'h1);
    check_status(1, 0, 1, done_expected, "start pending before control reset");
    control_reset(4, 0);
    done_expected = 0;
    check_status(1, 0, 0, 0, "pending start after control reset");
    wait_idle(a.name);
    done_expected = 1;
    check_status(0, 0, 0, done_expected, "after the running picture");
    expect_quiet(300, "pending start after control reset");

    // control reset against a START write
    measure_write_latency(latency);
    for (int offset = -2; offset <= 4; offset++) begin
      a = random_picture($sformatf("control_start_%0d", offset + 2), 2);
      prepare(a);
      program_picture(a);
      @(posedge clk_ctrl);
      issue = cycle;
      ready_before = base_ready_edges;
      fork
        axi_write(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 0, response, completed, accepted);
        begin
          wait_until_cycle(issue + latency + 2 * offset - 2);
          control_reset(4, 0);
        end
      join
      if (accepted) expect_picture(a);
      wait_cycles(100);
      read_register(ADDR_STATUS, status);
      ran = status[0] || base_ready_edges != ready_before;
      if (ran && !accepted) fail($sformatf("%s: picture started from a write that was not accepted", a.name));
      if (ran) begin
        wait_idle(a.name);
        check_status(0, 0, 0, 1, a.name);
      end else begin
        flush_streams();
        check_status(0, 0, 0, 0, a.name);
      end
      $display("[%0.1f ns] control reset %0d clk_ctrl cycles from the START data: write %s, picture %s",
               $realtime, offset, accepted ? "accepted" : "lost", ran ? "ran" : "not started");
    end

    // control reset while idle, after an even and an odd number of pictures
    for (int k = 0; k < 2; k++) begin
      a = random_picture($sformatf("control_idle_%0d", k), 2);
      prepare(a);
      run_picture(a);
      wait_cycles(100);
      control_reset(4, 0);
      done_expected = 0;
      wait_cycles(20);
      check_status(0, 0, 0, 0, "control reset while idle");
      expect_quiet(40, "control reset while idle");
    end

    // measure when DONE_COUNT follows the last word
    a = random_picture("control_done_probe", 2);
    prepare(a);
    program_picture(a);
    start_picture(a);
    hold_last_word(release_edge);
    issue = -1;
    for (int i = 0; i < 40 && issue < 0; i++) begin
      read_register(ADDR_STATUS, status);
      if (status[31:16] != 16'(done_expected)) issue = cycle;
    end
    release_last_at = -1;
    wait_idle(a.name);
    done_expected++;
    latency = issue - release_edge;
    $display("[%0.1f ns] DONE_COUNT read as counted %0d clk cycles after the last word", $realtime, latency);

    // control reset against the done transfer
    // Every step uses one configuration, so the done arrives at the same
    // distance from the last word and the counts can only fall from 1 to 0.
    b = random_picture("control_done", 2);
    seen_zero = 0;
    for (int offset = -3; offset <= 12; offset += (offset < 3) ? 1 : 3) begin
      a = same_config(b, $sformatf("control_done_%0d", offset + 3));
      prepare(a);
      program_picture(a);
      start_picture(a);
      hold_last_word(release_edge);
      fork
        wait_streams(a.name);
        begin
          wait_until_cycle(release_edge + 2 * offset - 2);
          control_reset(4, 0);
        end
      join
      release_last_at = -1;
      for (int i = 0; i < 50; i++) begin
        read_register(ADDR_STATUS, status);
        if (!status[0]) break;
      end
      if (status[0] || status[1] || status[2] || status[31:16] > 1)
        fail($sformatf("%s: STATUS %h after a control reset near the end of a picture", a.name, status));
      $display("[%0.1f ns] control reset %0d clk_ctrl cycles from the last word: DONE_COUNT %0d",
               $realtime, offset, status[31:16]);
      if (seen_zero && status[31:16] != 0) fail($sformatf("%s: done counted after a control reset that began later than in a step that dropped it", a.name));
      if (control_reset_begin > release_edge + latency + 2 && status[31:16] != 0)
        fail($sformatf("%s: DONE_COUNT %0d after a control reset that began at clk cycle %0d, %0d cycles after the last word and after the count was read",
                       a.name, status[31:16], control_reset_begin, control_reset_begin - release_edge));
      if (status[31:16] == 0) seen_zero = 1;
    end
    done_expected = 0;
    control_reset(4, 0);
    b = random_picture("control_clean", 3);
    prepare(b);
    run_picture(b);
  endtask

  // reset sweeps against transfers between the clocks, and both resets together
  task automatic test_reset_sweep();
    picture a;
    picture b;
    bit seen_one;
    longint latency;
    longint issue;
    longint release_edge;
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    bit accepted;

    // rst_n against a START write
    a = random_picture("sweep_config", 2);
    program_picture(a);
    measure_write_latency(latency);
    for (int offset = -3; offset <= 6; offset++) begin
      @(posedge clk_ctrl);
      issue = cycle;
      fork
        axi_write(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 0, response, completed, accepted);
        begin
          wait_until_cycle(issue + latency + offset - 1);
          core_reset(8, 0.5, 0.5);
        end
      join
      if (write_data_edge != issue + latency)
        $display("[%0.1f ns] note: START data accepted at %0d, not %0d", $realtime, write_data_edge, issue + latency);
      wait_cycles(2);
      check_status(0, 0, 0, done_expected, $sformatf("core reset %0d clk cycles from the START data", offset));
      expect_quiet(60, $sformatf("core reset %0d clk cycles from the START data", offset));
    end
    b = random_picture("sweep_clean", 3);
    prepare(b);
    run_picture(b);

    // rst_n against the done transfer, with one configuration throughout
    b = random_picture("core_done", 2);
    seen_one = 0;
    for (int offset = -2; offset <= 5; offset++) begin
      a = same_config(b, $sformatf("core_done_%0d", offset + 2));
      prepare(a);
      program_picture(a);
      start_picture(a);
      hold_last_word(release_edge);
      wait_until_cycle(release_edge + offset - 1);
      core_reset(8, 0.5, 0.5);
      release_last_at = -1;
      wait_cycles(2);
      read_register(ADDR_STATUS, status);
      if (status[0] || status[1] || status[2]
          || (status[31:16] != 16'(done_expected) && status[31:16] != 16'(done_expected + 1)))
        fail($sformatf("%s: STATUS %h after a core reset near the end of a picture (done was %0d)",
                       a.name, status, done_expected));
      $display("[%0.1f ns] core reset %0d clk cycles from the last word: DONE_COUNT %0d", $realtime,
               offset, status[31:16]);
      if (seen_one && status[31:16] == 16'(done_expected))
        fail($sformatf("%s: done lost to a core reset that began later than in a step that counted it", a.name));
      if (status[31:16] != 16'(done_expected)) seen_one = 1;
      done_expected = status[31:16];
      expect_quiet(40, a.name);
    end

    // both resets at their minimum length, together and overlapped
    for (int variant = 0; variant < 3; variant++) begin
      a = new_picture($sformatf("both_%0d", variant), 64, 64, 96, 96, 96, 96);
      prepare(a);
      base_gap = 20;
      out_stall = 20;
      program_picture(a);
      start_picture(a);
      wait_words(300 + 100 * variant);
      fork
        begin
          if (variant == 2) wait_cycles(3);
          core_reset(8, 0.4, 0.4);
        end
        begin
          if (variant == 1) wait_cycles(3);
          control_reset(4, 1);
        end
      join
      wait_cycles(2);
      base_gap = 0;
      out_stall = 0;
      done_expected = 0;
      check_reset_registers("after both resets");
      check_status(0, 0, 0, 0, "after both resets");
      expect_quiet(100, "after both resets");
      b = random_picture($sformatf("both_clean_%0d", variant), 3);
      prepare(b);
      run_picture(b);
    end
  endtask

  // AXI4-Lite port
  task automatic test_axi();
    picture p;
    picture bad;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] shadow;
    logic [31:0] mask;
    logic [31:0] lanes;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    bit accepted;
    bit address_done;
    bit data_done;
    int delays [6][2] = '{'{0, 0}, '{0, 3}, '{3, 0}, '{1, 2}, '{2, 1}, '{0, 6}};
    logic [7:0] writable [5] = '{ADDR_CONFIG, ADDR_BASE_SIZE, ADDR_SCALED_SIZE, ADDR_OUT_SIZE, ADDR_OFFSET};
    logic [31:0] masks [5] = '{CONFIG_MASK, BASE_MASK, SIZE_MASK, SIZE_MASK, SIZE_MASK};

    // read-only registers
    read_register(ADDR_CAPABILITY, lanes);
    if (lanes[31:8] != 0 || lanes[7:4] != 2 || (lanes[3:0] != 2 && lanes[3:0] != 4))
      fail($sformatf("CAPABILITY reads %h", lanes));
    write_register(ADDR_CAPABILITY, 32'h0);
    expect_register(ADDR_CAPABILITY, lanes, "CAPABILITY after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(0, 0, 0, 0, "STATUS after a write");
    expect_register(ADDR_CTRL, 0, "CTRL read");

    // unmapped addresses
    for (int address = 'h20; address < 'h100; address += 4) begin
      axi_read(8'(address + (address % 3)), 0, 0, data, response, completed);
      if (!completed || response != 2'b10 || data != 0)
        fail($sformatf("read of unmapped %h: response %b data %h", address, response, data));
    end
    for (int address = 'h20; address < 'h100; address += 'h24) begin
      axi_write(8'(address), 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response, completed, accepted);
      if (!completed || response != 2'b10)
        fail($sformatf("write to unmapped %h: response %b", address, response));
    end
    check_reset_registers("after unmapped writes");
    check_status(0, 0, 0, 0, "after unmapped writes");

    // low address bits ignored
    write_register(ADDR_CONFIG | 8'h3, 32'h0000_0555);
    expect_register(ADDR_CONFIG | 8'h1, 32'h0000_0555 & CONFIG_MASK, "CONFIG through an unaligned address");
    write_register(ADDR_CONFIG, CONFIG_RESET);

    // byte strobes on every register
    foreach (writable[r]) begin
      read_register(writable[r], shadow);
      for (int strobe = 0; strobe < 16; strobe++) begin
        value = $urandom();
        mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & masks[r];
        write_register(writable[r], value, 4'(strobe));
        shadow = (shadow & ~mask) | (value & mask);
        expect_register(writable[r], shadow, $sformatf("strobe %b", 4'(strobe)));
      end
    end
    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0000);
    check_status(0, 0, 0, 0, "START without byte lane 0");
    expect_quiet(40, "START without byte lane 0");
    write_register(ADDR_CONFIG, CONFIG_RESET);
    for (int r = 1; r < 5; r++) write_register(writable[r], 0);

    // write address before, with and after the data
    foreach (delays[k]) begin
      value = $urandom() & SIZE_MASK;
      axi_write(ADDR_OUT_SIZE, value, 4'hF, delays[k][0], delays[k][1], k, response, completed, accepted);
      if (!completed || response != 2'b00) fail($sformatf("write with delays %0d/%0d: response %b", delays[k][0],
                                                         delays[k][1], response));
      expect_register(ADDR_OUT_SIZE, value, $sformatf("write with delays %0d/%0d", delays[k][0], delays[k][1]));
      axi_read(ADDR_OUT_SIZE, k % 3, k, data, response, completed);
      if (data != value) fail("read with a delayed address");
    end

    // read and write in the same cycle
    for (int k = 0; k < 4; k++) begin
      value = $urandom() & SIZE_MASK;
      @(posedge clk_ctrl);
      fork
        axi_write(ADDR_OFFSET, value, 4'hF, 0, 0, 0, response, completed, accepted);
        axi_read(ADDR_OFFSET, 0, 0, data, read_response, read_completed);
      join
      if (!completed || !read_completed || response != 0 || read_response != 0)
        fail("read and write together: lost or refused");
      if (data != value) fail($sformatf("read and write together: read %h, written %h", data, value));
    end

    // second write before the response of the first
    @(posedge clk_ctrl);
    drive_point();
    s_axi_awvalid <= 1;
    s_axi_awaddr <= ADDR_OFFSET;
    s_axi_wvalid <= 1;
    s_axi_wdata <= 32'h0123_0456;
    s_axi_wstrb <= 4'hF;
    s_axi_bready <= 0;
    address_done = 0;
    data_done = 0;
    for (int i = 0; i < 50 && !(address_done && data_done); i++) begin
      @(posedge clk_ctrl);
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      drive_point();
      if (address_done) s_axi_awvalid <= 0;
      if (data_done) s_axi_wvalid <= 0;
    end
    s_axi_awvalid <= 1;
    s_axi_awaddr <= ADDR_BASE_SIZE;
    s_axi_wvalid <= 1;
    s_axi_wdata <= 32'h0020_0040;
    repeat (8) begin
      @(posedge clk_ctrl);
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready))
        fail("second write accepted before the first response");
    end
    if (!s_axi_bvalid) fail("no write response within 8 clk_ctrl cycles");
    drive_point();
    s_axi_bready <= 1;
    address_done = 0;
    data_done = 0;
    completed = 0;
    for (int i = 0; i < 50 && !completed; i++) begin
      @(posedge clk_ctrl);
      if (s_axi_bvalid && s_axi_bready && address_done && data_done) completed = 1;
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      drive_point();
      if (address_done) s_axi_awvalid <= 0;
      if (data_done) s_axi_wvalid <= 0;
    end
    s_axi_bready <= 0;
    if (!completed) fail("second write never completed");
    expect_register(ADDR_OFFSET, 32'h0123_0456, "first of two writes");
    expect_register(ADDR_BASE_SIZE, 32'h0020_0040, "second of two writes");

    // second read before the response of the first
    @(posedge clk_ctrl);
    drive_point();
    s_axi_arvalid <= 1;
    s_axi_araddr <= ADDR_OFFSET;
    s_axi_rready <= 0;
    address_done = 0;
    for (int i = 0; i < 50 && !address_done; i++) begin
      @(posedge clk_ctrl);
      if (s_axi_arvalid && s_axi_arready) address_done = 1;
    end
    drive_point();
    s_axi_araddr <= ADDR_BASE_SIZE;
    repeat (8) begin
      @(posedge clk_ctrl);
      if (s_axi_arvalid && s_axi_arready) fail("second read accepted before the first response");
    end
    if (!s_axi_rvalid || s_axi_rdata != 32'h0123_0456) fail("first of two reads");
    drive_point();
    s_axi_rready <= 1;
    @(posedge clk_ctrl);
    address_done = 0;
    completed = 0;
    for (int i = 0; i < 50 && !completed; i++) begin
      @(posedge clk_ctrl);
      if (s_axi_rvalid && s_axi_rready && address_done) begin
        completed = 1;
        if (s_axi_rdata != 32'h0020_0040) fail($sformatf("second of two reads returned %h", s_axi_rdata));
      end
      if (s_axi_arvalid && s_axi_arready) address_done = 1;
      drive_point();
      if (address_done) s_axi_arvalid <= 0;
    end
    s_axi_rready <= 0;
    s_axi_arvalid <= 0;
    if (!completed) fail("second read never completed");

    // refused configurations
    for (int k = 0; k < 20; k++) begin
      bad = new($sformatf("refused_%0d", k), 32, 32, 48, 48, 64, 64);
      case (k)
        0: bad.base_width = 24;
        1: bad.base_width = 0;
        2: begin bad.base_width = 976; bad.scaled_width = 1952; end
        3: begin bad.base_height = 48; bad.scaled_height = 72; end
        4: bad.base_height = 0;
        5: bad.out_width = 8;
        6: bad.out_width = 0;
        7: bad.out_width = 1936;
        8: bad.out_height = 48;
        9: bad.out_height = 2048;
        10: bad.scaled_width = 46;
        11: bad.scaled_width = 66;
        12: bad.scaled_height = 44;
        13: bad.scaled_height = 68;
        14: bad.scaled_width = 49;
        15: bad.left_offset = 3;
        16: bad.scaled_height = 50;
        17: bad.top_offset = 2;
        18: bad.chroma_phase_y_plus1 = 3;
        default: bad.ref_chroma_phase_y_plus1 = 3;
      endcase
      if (bad.config_ok()) abandon($sformatf("bench: %s is a valid configuration", bad.describe()));
      program_picture(bad);
      write_register(ADDR_CTRL, 32'h1);
      wait_not_pending(bad.name);
      check_status(0, 1, 0, done_expected, bad.describe());
      expect_quiet(30, bad.name);
    end

    // a taken start clears ERROR
    p = random_picture("after_refused", 2);
    prepare(p);
    run_picture(p);
  endtask

  // main sequence
  initial begin
    logic [31:0] capability;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("riverain_ilu_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    // both resets at their minimum length from the power-up state
    rst_n = 0;
    s_axi_aresetn = 0;
    repeat (4) @(posedge clk_ctrl);
    drive_point();
    s_axi_aresetn <= 1;
    repeat (1) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    wait_cycles(3);
    outputs_defined = 1;
    read_register(ADDR_CAPABILITY, capability);
    luma_lanes = capability[3:0];
    check_reset_registers("after power-up reset");
    check_status(0, 0, 0, 0, "after power-up reset");

    case (test_name)
      "workload":      test_workload();
      "ratio15":       test_ratio15();
      "modes":         test_modes();
      "stalls":        test_stalls();
      "sequence":      test_sequence();
      "core_reset":    test_core_reset();
      "control_reset": test_control_reset();
      "reset_sweep":   test_reset_sweep();
      "axi":           test_axi();
      default:         abandon($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (sink_queue.size() != 0) fail("words still expected at the end of the test");
    if (errors != 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
