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
  // reads apart. Rows under 16 words are left out, because the generator
  // needs about 24 cycles to prepare each row.
  int luma_lanes = 0;

  function automatic void check_row_period(picture p);
    int row_cycles;
    int checked;
    longint inputs;
    if (p.aborted || luma_lanes == 0 || p.words_per_row < 16) return;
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
    p.timed_rows = checked;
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
    p.received[sink_index] = word;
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

  // single out_ready pulses of 1 to 4 cycles after every pulse_every words
  int pulse_every = 0;
  int pulse_left = 0;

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
        if (pulse_every != 0 && sink_index % pulse_every == 0) pulse_left = 1 + (sink_index / pulse_every) % 4;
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
      else if (pulse_left > 0) begin
        out_ready <= 0;
        pulse_left--;
      end else
        out_ready <= $urandom_range(99) >= out_stall;
    end
  end

  // AXI4-Lite master
  longint write_data_edge = -1;
  longint write_response_edge = -1;
  longint read_address_edge = -1;
  longint read_response_edge = -1;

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
        read_response_edge = cycle;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1;
        read_address_edge = cycle;
      end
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
    p.level_above_3 = $urandom_range(1);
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

  function automatic void prepare(picture p, bit keep_samples = 0);
    if (!p.config_ok()) begin
      $display("bench error: %s is not a valid configuration", p.describe());
      $finish;
    end
    if (!keep_samples) p.random_samples();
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
    q.level_above_3 = p.level_above_3;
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
    p.level_above_3 = 1;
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
    p.level_above_3 = 1;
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

    // rows below the scaled region, frame and field
    p = new_picture("crop_bottom", 32, 32, 48, 48, 48, 96);
    prepare(p);
    run_picture(p);

    p = new_picture("crop_bottom_field", 32, 64, 48, 96, 64, 192);
    set_field(p, 1);
    prepare(p);
    run_picture(p);

    // narrow crop of a wide base with a left offset
    // The map fetch of a row must stop at the last macroblock column that the
    // row reaches. Fetching the whole base row (51 columns) would hold these
    // 16-word rows far beyond a word time per word plus two.
    p = new_picture("crop_narrow", 816, 32, 1280, 64, 64, 32);
    p.left_offset = 8;
    p.level_above_3 = 1;
    prepare(p);
    run_picture(p);
    $display("[%0.1f ns] crop_narrow: %0d of %0d output rows timed", $realtime, p.timed_rows, p.out_rows);
    if (p.timed_rows < p.out_rows / 4)
      fail($sformatf("crop_narrow: only %0d output rows were timed, the crop proves nothing", p.timed_rows));

    // single output stalls that walk along the rows, with the rows after each checked
    p = new_picture("pulses_a", 32, 32, 56, 56, 64, 64);
    pulse_every = 3 * p.out_width / 4 + 1;
    prepare(p);
    run_picture(p);

    p = new_picture("pulses_b", 48, 32, 72, 48, 80, 64);
    pulse_every = 3 * p.out_width / 4 + 1;
    prepare(p);
    run_picture(p);
    pulse_every = 0;
  endtask

  // macroblock modes: constrained intra corners, transform edges, unused field flags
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
    require_cover(p, COVER_TEXTURE_INTER_REFERENCE, "a texture sample over an inter reference macroblock");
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

    p = new_picture("field_flags", 48, 64, 96, 128, 96, 128);
    p.constrained_intra = 1;
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++)
        p.set_mode(q, m, {13'($urandom()), 1'((q / 2 + m) % 2 == 0), 1'($urandom_range(1)),
                          1'($urandom_range(2) != 0)});
    prepare(p);
    run_picture(p);
    require_cover(p, COVER_FIELD_FLAG, "a reference macroblock with its field flag set");
    $display("  cover %s", p.cover_text());

    p = new_picture("field_flags_15", 32, 64, 48, 96, 48, 96);
    p.top_offset = 4;
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++)
        p.set_mode(q, m, {13'($urandom()), 1'((q / 2) % 2 == 0), 1'($urandom_range(1)), 1'(m % 2)});
    prepare(p);
    run_picture(p);
    require_cover(p, COVER_FIELD_FLAG, "a reference macroblock with its field flag set");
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
    // The output must cover the whole scaled region, so that the last output
    // word is the picture's last transfer and the probe and the sweep below
    // see the done at the same distance from it.
    b = random_picture("control_done", 2);
    b.out_height = 32 * ((b.scaled_height + b.top_offset + 31) / 32);
    a = same_config(b, "control_done_probe");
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
    seen_zero = 0;
    for (int offset = -6; offset <= 12; offset += (offset < 3) ? 1 : 3) begin
      a = same_config(b, $sformatf("control_done_%0d", offset + 6));
      prepare(a);
      program_picture(a);
      start_picture(a);
      hold_last_word(release_edge);

      // Hold the word longer, so that the earliest resets end before the done.
      release_edge += 12;
      release_last_at = release_edge;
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

    test_reset_at_end(b);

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

  // Start a picture of a configuration and hold its last output word.
  task automatic start_held(picture shape, string name, output picture p);
    p = same_config(shape, name);
    prepare(p);
    program_picture(p);
    start_picture(p);
    present_last_word();
  endtask

  // core reset against the clk edge at which BUSY falls
  task automatic test_reset_at_end(picture shape);
    picture p;
    logic [31:0] status;
    longint plan_edge;
    longint capture_edge;
    longint latency;
    longint release_edge;
    longint end_edge;
    longint first_edge;
    int end_offset;
    int ctrl_parity;
    int busy_at[int];
    int expected;
    // reset edge of the end, clk_ctrl rising at edge 2, counted
    int cases [5][3] = '{'{2, 0, 0}, '{2, 1, 0}, '{1, 0, 0}, '{1, 1, 1}, '{0, 0, 1}};

    @(posedge clk_ctrl);
    ctrl_parity = int'(cycle % 2);
    plan_edge = cycle;
    status_at(plan_edge, status, capture_edge);
    latency = capture_edge - plan_edge;

    // find the end from STATUS reads captured 1 to 4 clk cycles after the last word
    for (int target = 1; target <= 4; target++) begin
      start_held(shape, $sformatf("end_probe_%0d", target), p);
      status_near_end(p, target, latency, status, capture_edge);
      busy_at[int'(capture_edge - p.last_out_edge)] = status[0];
      $display("[%0.1f ns] %s: STATUS %h captured %0d clk cycles after the last word", $realtime, p.name, status,
               capture_edge - p.last_out_edge);
      wait_idle(p.name);
      done_expected++;
      check_status(0, 0, 0, done_expected, p.name);
    end

    // BUSY falls on the clk edge before the first capture that sees it low
    end_offset = -1;
    for (int target = 1; target <= 4; target++) begin
      if (!busy_at.exists(target)) abandon($sformatf("bench: no STATUS read captured %0d cycles after the last word", target));
      if (end_offset < 0 && busy_at[target] == 0) end_offset = target - 1;
      if (end_offset >= 0 && busy_at[target] != 0)
        fail($sformatf("end of a picture: BUSY reads 1 again %0d clk cycles after the last word", target));
    end
    if (end_offset < 0) abandon("end of a picture: BUSY still high 4 clk cycles after the last word");
    $display("[%0.1f ns] BUSY falls %0d clk cycles after the last word", $realtime, end_offset);

    // place edge 1 or 2 of the reset on the end
    foreach (cases[k]) begin
      start_held(shape, $sformatf("end_reset_%0d", k), p);
      release_edge = cycle + 4;
      end_edge = release_edge + end_offset;
      first_edge = end_edge - cases[k][0] + 1;
      if (int'((first_edge + 1) % 2) == ctrl_parity) begin
        if (!cases[k][1]) begin
          release_edge++;
          end_edge++;
          first_edge++;
        end
      end else if (cases[k][1]) begin
        release_edge++;
        end_edge++;
        first_edge++;
      end
      release_last_at = release_edge;
      wait_until_cycle(first_edge - 2);
      core_reset(8, 0.5, 0.5);
      release_last_at = -1;
      if (p.last_out_edge != release_edge)
        abandon($sformatf("bench: %s last word taken at %0d, not %0d", p.name, p.last_out_edge, release_edge));
      wait_cycles(2);
      read_register(ADDR_STATUS, status);
      expected = done_expected + cases[k][2];
      $display("[%0.1f ns] %s: end at clk edge %0d, rst_n sampled low from edge %0d, clk_ctrl %s at edge 2, DONE_COUNT %0d",
               $realtime, p.name, end_edge, first_edge, cases[k][1] ? string'("rising") : string'("not rising"), status[31:16]);
      if (status[2:0] != 0 || status[31:16] != 16'(expected))
        fail($sformatf("%s: STATUS %h after a core reset whose edge 1 is clk edge %0d and the picture ending at %0d (edge %0d of the reset, clk_ctrl %s at edge 2), expected DONE_COUNT %0d and BUSY, ERROR and PENDING clear",
                       p.name, status, first_edge, end_edge, end_edge - first_edge + 1,
                       cases[k][1] ? string'("rising") : string'("not rising"), expected));
      done_expected = status[31:16];
      expect_quiet(40, p.name);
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
    for (int k = 0; k < 22; k++) begin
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
        19: bad.ref_interlaced = 1;
        20: begin
          bad.base_height = 64;
          bad.scaled_height = 96;
          set_field(bad, k % 2);
          bad.ref_interlaced = 0;
        end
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

  // residual tap pairs split by transform-block edges
  task automatic test_residual();
    picture p;
    int reached[COVER_COUNT];
    int luma;
    int cb;
    int shapes [6][7] = '{
      '{64, 64, 128, 128, 128, 128, 0},
      '{48, 64, 72, 96, 80, 96, 0},
      '{64, 64, 112, 104, 112, 128, 0},
      '{48, 64, 96, 128, 96, 128, 1},
      '{64, 64, 104, 100, 112, 128, 2},
      '{32, 64, 48, 96, 48, 96, 2}};

    // place a luma edge at column 8 and a chroma edge at column 4, all inter 4x4
    p = new("residual_edge", 32, 32, 64, 64, 64, 64);
    for (int r = 0; r < p.luma_rows; r++)
      for (int c = 0; c < p.base_width; c++) p.luma[r * p.base_width + c] = (c < 8) ? 9'd40 : -9'sd40;
    for (int r = 0; r < p.chroma_rows; r++)
      for (int c = 0; c < p.base_width / 2; c++) p.cb[r * p.base_width / 2 + c] = (c < 4) ? 9'd20 : -9'sd20;
    prepare(p, 1);
    if (p.config_word() != 32'h220) abandon($sformatf("bench: %s has CONFIG %h", p.name, p.config_word()));
    if ($signed(p.expected[4][8:0]) != -40 || $signed(p.expected[4][44:36]) != -20)
      abandon($sformatf("bench: model gives %s for word 4 of row 0", word_text(p.expected[4])));
    run_picture(p);
    $display("  cover %s", p.cover_text());

    // Check the first sample past the edge by name. Its reference tap is
    // column 7 at phase 12, so the pair takes column 8, on the far side.
    luma = int'($signed(p.received[4][8:0]));
    cb = int'($signed(p.received[4][44:36]));
    $display("[%0.1f ns] residual_edge: row 0 luma x=16 reads %0d, Cb x=8 reads %0d", $realtime, luma, cb);
    if (luma != -40) fail($sformatf("residual_edge: luma x=16 of row 0 is %0d, expected -40", luma));
    if (cb != -20) fail($sformatf("residual_edge: Cb of word 4 of row 0 is %0d, expected -20", cb));

    // draw residual pictures: frames with field flags set, and fields
    foreach (reached[k]) reached[k] = 0;
    foreach (shapes[k]) begin
      p = new_picture($sformatf("residual_%0d", k), shapes[k][0], shapes[k][1], shapes[k][2], shapes[k][3],
                      shapes[k][4], shapes[k][5]);
      p.level_above_3 = $urandom_range(1);
      p.constrained_intra = k % 2;
      p.top_offset = (k == 1) ? 8 : 0;
      p.left_offset = (k == 2) ? 6 : 0;
      if (shapes[k][6] != 0) set_field(p, shapes[k][6] == 2);
      p.random_modes(30, 50, p.field ? 0 : 50);
      prepare(p);
      run_picture(p);
      $display("  cover %s", p.cover_text());
      foreach (reached[c]) reached[c] += p.reached[c];
    end
    p.reached = reached;
    p.name = "residual pictures";
    require_cover(p, COVER_RESIDUAL_INTRA_ZERO, "a residual tap in an intra macroblock");
    require_cover(p, COVER_RESIDUAL_ROW_STEP, "a residual row step");
    require_cover(p, COVER_RESIDUAL_COLUMN_STEP, "a residual column step");
    require_cover(p, COVER_RESIDUAL_FAR_SIDE, "a residual step to the far side of the reference tap");
    require_cover(p, COVER_RESIDUAL_EDGE_4X4, "a 4x4 transform edge");
    require_cover(p, COVER_RESIDUAL_EDGE_8X8, "an 8x8 transform edge");
    require_cover(p, COVER_CHROMA_EDGE_IN_8X8, "a chroma 4x4 edge in an 8x8 macroblock");
    require_cover(p, COVER_FIELD_FLAG, "a reference macroblock with its field flag set");
  endtask

  // Make a 32x32 picture whose left macroblock column is intra, with flat
  // samples on either side: luma 100 and 10, Cb 100 and 10, Cr 50 and -10.
  function automatic picture kind_picture(string name, int scaled, int out_height, bit constrained);
    picture p;
    p = new(name, 32, 32, scaled, scaled, scaled, out_height);
    p.constrained_intra = constrained;
    for (int q = 0; q < p.mb_rows; q++) begin
      p.set_mode(q, 0, 16'h0001);
      p.set_mode(q, 1, 16'h0000);
    end
    for (int r = 0; r < p.luma_rows; r++)
      for (int c = 0; c < p.base_width; c++) p.luma[r * p.base_width + c] = (c < 16) ? 9'd100 : 9'd10;
    for (int r = 0; r < p.chroma_rows; r++)
      for (int c = 0; c < p.base_width / 2; c++) begin
        p.cb[r * p.base_width / 2 + c] = (c < 8) ? 9'd100 : 9'd10;
        p.cr[r * p.base_width / 2 + c] = (c < 8) ? 9'd50 : -9'sd10;
      end
    prepare(p, 1);
    return p;
  endfunction

  // Return the word of a kind_picture column: T texture, R residual, 0 zero.
  function automatic logic [53:0] kind_word(byte kind);
    case (kind)
      "T": return {9'd50, 9'd100, 9'd100, 9'd100, 9'd100, 9'd100};
      "R": return {-9'sd10, 9'd10, 9'd10, 9'd10, 9'd10, 9'd10};
      default: return 54'd0;
    endcase
  endfunction

  // Compare rows of a picture with its column pattern, in the expected or
  // the received words.
  function automatic int kind_errors(picture p, string pattern, int scaled_rows, int first_row, int last_row,
                                     bit received, bit report);
    int errors_found;
    errors_found = 0;
    for (int y = first_row; y <= last_row; y++)
      for (int n = 0; n < p.words_per_row; n++) begin
        logic [53:0] value;
        logic [53:0] word;
        value = (y < scaled_rows) ? kind_word(pattern[n]) : 54'd0;
        word = received ? p.received[y * p.words_per_row + n] : p.expected[y * p.words_per_row + n];
        if (word === value) continue;
        errors_found++;
        if (report)
          fail($sformatf("%s: row %0d word %0d reads %s, expected %s", p.name, y, n, word_text(word),
                         word_text(value)));
      end
    return errors_found;
  endfunction

  // Run a kind_picture, check its first rows by name as they arrive, then the whole picture.
  task automatic run_kind_picture(picture p, string pattern, int scaled_rows, int named_rows);
    int wrong;
    wrong = kind_errors(p, pattern, scaled_rows, 0, p.out_rows - 1, 0, 0);
    if (wrong != 0) abandon($sformatf("bench: model differs from the pattern %s of %s in %0d words", pattern, p.name, wrong));
    $display("  cover %s", p.cover_text());
    program_picture(p);
    start_picture(p);
    wait_words(named_rows * p.words_per_row);
    wrong = kind_errors(p, pattern, scaled_rows, 0, named_rows - 1, 1, 1);
    $display("[%0.1f ns] %s: rows 0 to %0d checked by name, %0d words wrong", $realtime, p.name, named_rows - 1, wrong);
    wait_idle(p.name);
    done_expected++;
    check_status(0, 0, 0, done_expected, p.name);
    wrong = kind_errors(p, pattern, scaled_rows, 0, p.out_rows - 1, 1, 0);
    $display("[%0.1f ns] %s: %0d of %0d words differ from the pattern %s", $realtime, p.name, wrong,
             p.expected.size(), pattern);
    if (wrong != 0) fail($sformatf("%s: %0d words differ from the pattern %s", p.name, wrong, pattern));
  endtask

  // Make a field of a 32x288 base above level 3 whose field macroblock row 2
  // is intra: luma 100, Cb 100 and Cr 50 on its rows, -30, -20 and 10 elsewhere.
  function automatic picture field_level_picture(string name, bit bottom);
    picture p;
    p = new(name, 32, 288, 48, 448, 48, 448);
    p.level_above_3 = 1;
    p.field = 1;
    p.bottom = bottom;
    p.size_arrays();
    for (int q = 0; q < p.mb_rows; q++)
      for (int m = 0; m < p.mb_columns; m++) p.set_mode(q, m, (q == 2) ? 16'h0001 : 16'h0000);
    for (int r = 0; r < p.luma_rows; r++)
      for (int c = 0; c < p.base_width; c++) p.luma[r * p.base_width + c] = (r >= 32 && r < 48) ? 9'd100 : -9'sd30;
    for (int r = 0; r < p.chroma_rows; r++)
      for (int c = 0; c < p.base_width / 2; c++) begin
        p.cb[r * p.base_width / 2 + c] = (r >= 16 && r < 24) ? 9'd100 : -9'sd20;
        p.cr[r * p.base_width / 2 + c] = (r >= 16 && r < 24) ? 9'd50 : 9'd10;
      end
    prepare(p, 1);
    return p;
  endfunction

  // Compute a picture's words with its point rows mapped at the frame
  // height's shift and scale, and leave the picture as it was.
  function automatic void frame_point_words(picture p, output logic [53:0] words[]);
    component_t luma;
    int reached[COVER_COUNT];
    luma = p.component[0];
    reached = p.reached;
    p.component[0].point_shift_y = luma.shift_y;
    p.component[0].point_scale_y = luma.scale_y;
    p.find_intra_base();
    words = new[p.expected.size()];
    for (int y = 0; y < p.out_rows; y++)
      for (int n = 0; n < p.words_per_row; n++) begin
        logic [53:0] word;
        for (int k = 0; k < 4; k++) word[9 * k +: 9] = p.sample(0, 4 * n + k, y);
        word[44:36] = p.sample(1, 2 * n + y % 2, y / 2);
        word[53:45] = p.sample(2, 2 * n + y % 2, y / 2);
        words[y * p.words_per_row + n] = word;
      end
    p.component[0] = luma;
    p.find_intra_base();
    p.reached = reached;
  endfunction

  function automatic string decimal_text(logic [53:0] word);
    return $sformatf("luma %0d %0d %0d %0d, Cb %0d, Cr %0d", $signed(word[8:0]), $signed(word[17:9]),
                     $signed(word[26:18]), $signed(word[35:27]), $signed(word[44:36]), $signed(word[53:45]));
  endfunction

  // Run a field_level_picture. Enhancement macroblock row 3 (output rows 48
  // to 63) must be I_BL, and it is the only part that the frame height's
  // point rows would change.
  task automatic run_field_level_picture(picture p, logic [31:0] config_value, logic [53:0] named);
    component_t luma;
    logic [53:0] frame_words[];
    logic [53:0] word;
    string flags;
    string rows;
    int first;
    int last;
    int changed;
    int outside;
    int wrong;
    int point_ys[4] = '{49, 53, 57, 61};

    // check the bench model before the run
    luma = p.component[0];
    flags = "";
    for (int n = 0; n < p.out_rows / 16; n++) begin
      if (n != 0) flags = {flags, " "};
      for (int m = 0; m < p.enhancement_columns; m++) flags = {flags, p.intra_base[n * p.enhancement_columns + m] ? "I" : "."};
    end
    rows = "";
    foreach (point_ys[j]) begin
      longint row;
      row = ((point_ys[j] - luma.top) * luma.point_scale_y + (64'sd1 <<< (luma.point_shift_y - 1))) >>> luma.point_shift_y;
      if (j != 0) rows = {rows, " "};
      rows = {rows, $sformatf("%0d", row)};
    end
    frame_point_words(p, frame_words);
    first = 48 * p.words_per_row;
    last = 64 * p.words_per_row - 1;
    changed = 0;
    outside = 0;
    foreach (frame_words[i])
      if (frame_words[i] !== p.expected[i]) begin
        if (i >= first && i <= last) changed++;
        else outside++;
      end
    $display("[%0.1f ns] %s: point shift %0d scale %0d, point rows %s, I_BL map %s", $realtime, p.name,
             luma.point_shift_y, luma.point_scale_y, rows, flags);
    $display("[%0.1f ns] %s: %0d words of rows 48 to 63 and %0d others differ from the frame height's point rows",
             $realtime, p.name, changed, outside);
    if (p.config_word() != config_value || luma.shift_y != 22 || luma.scale_y != 2696338
        || luma.point_shift_y != 23 || luma.point_scale_y != 5392677)
      abandon($sformatf("bench: %s has CONFIG %h, shift %0d scale %0d, point shift %0d scale %0d", p.name,
                        p.config_word(), luma.shift_y, luma.scale_y, luma.point_shift_y, luma.point_scale_y));
    if (rows != "32 34 37 39")
      abandon($sformatf("bench: %s maps the point rows of output rows 49 to 61 to %s", p.name, rows));
    if (flags != "... ... ... III ... ... ... ... ... ... ... ... ... ...")
      abandon($sformatf("bench: %s has the I_BL map %s", p.name, flags));
    if (changed != last - first + 1 || outside != 0)
      abandon($sformatf("bench: model of %s differs from the frame height's point rows in %0d words of rows 48 to 63 and %0d others",
                        p.name, changed, outside));
    if (p.expected[first] !== named || frame_words[first] !== {9'd10, -9'sd20, {4{-9'sd30}}})
      abandon($sformatf("bench: model gives %s for row 48 word 0 of %s, %s by the frame height's point rows",
                        decimal_text(p.expected[first]), p.name, decimal_text(frame_words[first])));
    $display("  cover %s", p.cover_text());

    // check row 48 word 0 by name as soon as it arrives
    program_picture(p);
    start_picture(p);
    wait_words(first + 1);
    word = p.received[first];
    $display("[%0.1f ns] %s: row 48 word 0 reads %s", $realtime, p.name, decimal_text(word));
    if (word !== named)
      fail($sformatf("%s: row 48 word 0 reads %s, expected %s", p.name, decimal_text(word), decimal_text(named)));

    // check that rows 48 to 63 are texture
    wait_words(last + 1);
    wrong = 0;
    for (int i = first; i <= last; i++)
      if (p.received[i] !== p.expected[i] || p.received[i] === frame_words[i]) wrong++;
    $display("[%0.1f ns] %s: rows 48 to 63 checked as I_BL, %0d words wrong", $realtime, p.name, wrong);
    if (wrong != 0) fail($sformatf("%s: %0d words of rows 48 to 63 are not the I_BL words", p.name, wrong));

    wait_idle(p.name);
    done_expected++;
    check_status(0, 0, 0, done_expected, p.name);
  endtask

  // output kind by enhancement macroblock
  task automatic test_macroblock_kind();
    picture p;
    base_gap = 0;
    mode_gap = 0;
    out_stall = 0;

    // The points of enhancement macroblock column 1 straddle both base
    // columns at ratio 1.5, so words 4 to 7 are residual. Words 4 and 5
    // take their centre taps from the intra column and read 0.
    p = kind_picture("kind_720p", 48, 64, 0);
    if (p.config_word() != 32'h220 || p.reached[COVER_MIXED_MACROBLOCK] == 0)
      abandon($sformatf("bench: %s has CONFIG %h and %0d mixed macroblocks", p.name, p.config_word(),
                        p.reached[COVER_MIXED_MACROBLOCK]));
    run_kind_picture(p, "TTTT00RRRRRR", 48, 1);

    // At ratio 2 enhancement macroblock column 2 is inter, although the
    // reference tap of luma x=32 and of chroma column 16 lies in the intra column.
    p = kind_picture("kind_1080p", 64, 64, 1);
    if (p.config_word() != 32'h221 || p.reached[COVER_RESIDUAL_INTRA_REFERENCE] == 0)
      abandon($sformatf("bench: %s has CONFIG %h and %0d residual samples over an intra reference", p.name,
                        p.config_word(), p.reached[COVER_RESIDUAL_INTRA_REFERENCE]));
    run_kind_picture(p, "TTTTTTTTRRRRRRRR", 64, 2);

    // Above level 3 the point rows of a field map at the field's shift 23,
    // which puts those of enhancement macroblock row 3 on base rows 32, 34,
    // 37 and 39, all intra. The frame height's shift 22 put the first one on
    // row 31.
    p = field_level_picture("kind_field_top", 0);
    run_field_level_picture(p, 32'hA2A, {9'd23, 9'd18, {4{9'd0}}});
    p = field_level_picture("kind_field_bottom", 1);
    run_field_level_picture(p, 32'hA2E, {9'd18, 9'd3, {4{9'd0}}});
  endtask

  // position precision above level 3
  task automatic test_level();
    picture p;
    int changes[4];
    int total[4];
    longint x_ref16;

    // read back the level bit
    write_register(ADDR_CONFIG, CONFIG_RESET | 32'h8);
    expect_register(ADDR_CONFIG, CONFIG_RESET | 32'h8, "CONFIG with LEVEL_ABOVE_3");
    write_register(ADDR_CONFIG, 32'h8, 4'h1);
    expect_register(ADDR_CONFIG, 32'h8 | (CONFIG_RESET & 32'hFFFF_FF00), "CONFIG byte 0 with LEVEL_ABOVE_3");
    write_register(ADDR_CONFIG, CONFIG_RESET);
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG with LEVEL_ABOVE_3 cleared");

    // run the widest base at an uneven ratio
    // Intra content with unconstrained texture keeps these pictures apart
    // from the residual rule, so that only the positions are judged.
    p = new_picture("level_wide", 960, 32, 1446, 52, 1456, 32);
    p.level_above_3 = 1;
    p.random_modes(100, 50, 30);
    prepare(p);
    p.position_changes(changes);
    x_ref16 = x_ref16_of(p.component[0], 116);
    $display("[%0.1f ns] %s: shift %0d/%0d, positions differ from level 3 in %0d luma columns, %0d luma rows, %0d chroma columns, %0d chroma rows, luma x=116 at %0d/16",
             $realtime, p.name, p.component[0].shift_x, p.component[0].shift_y, changes[0], changes[1], changes[2],
             changes[3], x_ref16);
    if (x_ref16 != 1230 || changes[0] == 0 || changes[2] == 0)
      abandon($sformatf("bench: %s does not exercise the level's precision", p.name));
    program_picture(p);
    check_programmed(p, "registers before the start");
    start_picture(p);
    wait_idle(p.name);
    done_expected++;
    check_status(0, 0, 0, done_expected, p.name);

    // move rows in a tall frame and in a bottom field, by the frame height's shift
    for (int k = 0; k < 2; k++) begin
      p = new_picture(k == 0 ? "level_tall" : "level_field", 32, 128 * (k + 1), 48, k == 0 ? 244 : 484,
                      48, 256 * (k + 1));
      p.level_above_3 = 1;
      if (k == 1) set_field(p, 1);
      p.random_modes(100, 50, p.field ? 0 : 30);
      prepare(p);
      p.position_changes(changes);
      $display("[%0.1f ns] %s: positions differ from level 3 in %0d luma rows and %0d chroma rows", $realtime, p.name,
               changes[1], changes[3]);
      if (changes[1] == 0 || changes[3] == 0)
        abandon($sformatf("bench: %s does not exercise the level's precision", p.name));
      run_picture(p);
    end

    // draw random ratios until the level moves a position
    // Every second picture shows the whole scaled width, the others a crop.
    foreach (total[k]) total[k] = 0;
    for (int k = 0; k < 5; k++) begin
      for (int draw = 0; draw < 50; draw++) begin
        p = random_picture($sformatf("level_random_%0d", k), 12);
        p.level_above_3 = 1;
        p.position_changes(changes);
        if (changes[0] + changes[1] + changes[2] + changes[3] != 0) break;
      end
      p.constrained_intra = 0;
      if (k % 2 == 0) p.out_width = 16 * ((p.scaled_width + p.left_offset + 15) / 16);
      p.random_modes(100, 50, p.field ? 0 : 30);
      prepare(p);
      foreach (total[c]) total[c] += changes[c];
      run_picture(p);
    end
    $display("[%0.1f ns] random ratios: positions differ in %0d luma columns, %0d luma rows, %0d chroma columns, %0d chroma rows",
             $realtime, total[0], total[1], total[2], total[3]);
    if (total[0] + total[1] + total[2] + total[3] == 0)
      fail("random ratios: no position differs from level 3, so the pictures prove nothing");
  endtask

  // Read STATUS from clk_ctrl edge plan_edge on, and return the clk edge
  // that captured its data. That is the edge at which rvalid rises, two clk
  // cycles before the handshake, because rready is held high.
  task automatic status_at(input longint plan_edge, output logic [31:0] status, output longint capture_edge);
    logic [1:0] response;
    bit completed;
    wait_until_cycle(plan_edge);
    axi_read(ADDR_STATUS, 0, 0, status, response, completed);
    if (!completed || response != 2'b00) fail("STATUS read lost or refused");
    capture_edge = read_response_edge - 2;
  endtask

  // Read STATUS so that its data is captured target clk cycles after the
  // held last output word is released, given the read's capture latency.
  task automatic status_near_end(picture p, int target, longint latency, output logic [31:0] status,
                                 output longint capture_edge);
    longint plan_edge;
    @(posedge clk_ctrl);
    plan_edge = cycle + 4;
    while (plan_edge + latency - target < cycle + 2) plan_edge += 2;
    release_last_at = plan_edge + latency - target;
    status_at(plan_edge, status, capture_edge);
    wait_streams(p.name);
    release_last_at = -1;
  endtask

  // Present the last word of the running picture and hold it.
  task automatic present_last_word();
    longint started;
    started = cycle;
    release_last_at = 64'h3FFF_FFFF_FFFF;
    while (!(sink_queue.size() != 0 && sink_index == sink_queue[0].expected.size() - 1 && out_valid === 1'b1
             && base_queue.size() == 0 && mode_queue.size() == 0)) begin
      @(posedge clk);
      if (cycle - started > 200000) abandon("last word never presented");
    end
  endtask

  // Reads captured this many clk cycles or more after the last transfer of
  // a picture must show it ended and counted, on both lane counts.
  localparam int STATUS_SETTLE = 3;

  // STATUS around the end of a picture and after a START
  task automatic test_status();
    picture shape;
    picture p;
    picture bad;
    logic [31:0] capability;
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    bit accepted;
    longint latency;
    longint plan_edge;
    longint capture_edge;
    longint last_edge;
    int offset;
    int settle;
    int reads;
    bit settled_at[int];
    logic [31:0] seen_at[int];

    read_register(ADDR_CAPABILITY, capability);
    $display("FIGURE luma_lanes %0d", capability[3:0]);

    // measure the capture latency of an idle read
    @(posedge clk_ctrl);
    plan_edge = cycle;
    status_at(plan_edge, status, capture_edge);
    latency = capture_edge - plan_edge;
    $display("[%0.1f ns] STATUS data captured %0d clk cycles after the clk_ctrl edge that precedes the read", $realtime,
             latency);

    // read at every offset from a picture's last transfer
    reads = 0;
    for (int round = 0; round < 2; round++) begin
      if (round == 0) shape = new("status_frame", 16, 32, 32, 64, 32, 64);
      else begin
        shape = new("status_field", 32, 64, 48, 96, 48, 96);
        set_field(shape, 1);
      end
      for (int target = -2; target <= 12; target++) begin
        p = same_config(shape, $sformatf("%s_%0d", shape.name, target + 2));
        p.random_modes(100, 50, p.field ? 0 : 50);
        prepare(p);
        program_picture(p);
        start_picture(p);
        present_last_word();
        status_near_end(p, target, latency, status, capture_edge);
        last_edge = p.last_out_edge;
        if (p.base_row_edge[p.base_row_edge.size() - 1] > last_edge) last_edge = p.base_row_edge[p.base_row_edge.size() - 1];
        if (p.mode_row_edge[p.mode_row_edge.size() - 1] > last_edge) last_edge = p.mode_row_edge[p.mode_row_edge.size() - 1];
        offset = int'(capture_edge - last_edge);
        reads++;
        $display("[%0.1f ns] %s: STATUS %h captured %0d clk cycles after the last transfer", $realtime, p.name, status,
                 offset);

        // check that ended means counted, and nothing ends early
        if (!status[0] && status[31:16] != 16'(done_expected + 1))
          fail($sformatf("%s: STATUS %h captured %0d clk cycles after the last transfer shows BUSY 0 with DONE_COUNT %0d, expected %0d",
                         p.name, status, offset, status[31:16], done_expected + 1));
        if (offset <= 0 && (!status[0] || status[31:16] != 16'(done_expected)))
          fail($sformatf("%s: STATUS %h captured %0d clk cycles after the last transfer, expected BUSY with DONE_COUNT %0d",
                         p.name, status, offset, done_expected));
        if (status[2:1] != 0) fail($sformatf("%s: STATUS %h shows ERROR or PENDING", p.name, status));
        if (!settled_at.exists(offset)) settled_at[offset] = 1;
        if (status[0] || status[31:16] != 16'(done_expected + 1)) settled_at[offset] = 0;
        seen_at[offset] = status;
        wait_idle(p.name);
        done_expected++;
        check_status(0, 0, 0, done_expected, p.name);
      end
    end

    // find the first offset from which every read shows the end counted
    settle = 99;
    for (int k = -2; k <= 12; k++) begin
      if (!settled_at.exists(k)) continue;
      $display("  offset %0d: STATUS %h", k, seen_at[k]);
      if (!settled_at[k]) settle = 99;
      else if (settle == 99) settle = k;
    end
    $display("[%0.1f ns] %0d STATUS reads around the end of a picture", $realtime, reads);
    $display("FIGURE status_settle_cycles %0d", settle);
    if (settle > STATUS_SETTLE)
      fail($sformatf("STATUS shows a picture ended and counted only from %0d clk cycles after its last transfer, expected %0d",
                     settle, STATUS_SETTLE));

    // read right after a START to an idle core
    // The first read is accepted at the clk_ctrl edge after the response,
    // and must already show the picture running or refused.
    for (int delay = 0; delay < 3; delay++)
      for (int refused = 0; refused < 2; refused++) begin
        if (refused) begin
          bad = new("status_refused", 32, 32, 48, 48, 64, 64);
          bad.scaled_width = 49;
          program_picture(bad);
        end else begin
          p = new_picture($sformatf("status_start_%0d", delay), 16, 32, 32, 64, 32, 64);
          p.random_modes(100, 50, 50);
          prepare(p);
          program_picture(p);
          expect_picture(p);
        end
        axi_write(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 0, response, completed, accepted);
        if (!completed || response != 2'b00) fail("START write lost or refused");
        repeat (delay) @(posedge clk_ctrl);
        status_at(cycle, status, capture_edge);
        $display("[%0.1f ns] %s START: read accepted %0d clk cycles after the write response, captured %0d after, STATUS %h",
                 $realtime, refused ? "refused" : "valid", read_address_edge - write_response_edge,
                 capture_edge - write_response_edge, status);
        if (refused ? !(status[1] && !status[0]) : !(status[0] && !status[1]))
          fail($sformatf("STATUS %h read %0d clk cycles after the response of a %s START, expected %s", status,
                         read_address_edge - write_response_edge, refused ? "refused" : "valid",
                         refused ? "ERROR" : "BUSY"));
        if (refused) begin
          wait_not_pending("refused START");
          check_status(0, 1, 0, done_expected, "refused START");
        end else begin
          wait_idle(p.name);
          done_expected++;
          check_status(0, 0, 0, done_expected, p.name);
        end
      end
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
      "residual":      test_residual();
      "level":         test_level();
      "status":        test_status();
      "macroblock_kind": test_macroblock_kind();
      "annex": begin
        test_macroblock_kind();
        test_residual();
        test_level();
        test_status();
      end
      default:         abandon($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (sink_queue.size() != 0) fail("words still expected at the end of the test");
    if (errors != 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
