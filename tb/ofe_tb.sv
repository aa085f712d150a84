`timescale 1ns/1ps

module ofe_tb;

  localparam int IN_DEPTH = 1 << 17;
  localparam int POST_DEPTH = 1 << 16;
  localparam int MAX_CASES = 4;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_BLOCK_ROWS = 540;
  localparam int ROW_BEATS = 240;
  localparam int MAX_ERRORS = 8;

  // reset windows, in cycles of the reset's own clock
  localparam int CORE_GRACE = 8;
  localparam int AXIL_GRACE = 6;
  localparam int RING_CLEAR_CYCLES = 256;

  // time limits
  localparam int AXIL_TIMEOUT = 4000;
  localparam int PROGRESS_LIMIT = 40000;
  localparam int FRAME_CYCLES_SLACK = 16;

  // register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FRAME_HEIGHT = 8'h08;
  localparam logic [7:0] DET_THRESHOLD = 8'h0C;
  localparam logic [7:0] MEAS_NOISE = 8'h10;
  localparam logic [7:0] PROCESS_NOISE = 8'h14;
  localparam logic [7:0] HOLE_VAR = 8'h18;
  localparam logic [7:0] FRAME_COUNT = 8'h1C;
  localparam logic [7:0] FRAME_CYCLES = 8'h20;
  localparam logic [7:0] ID = 8'h24;
  localparam logic [7:0] COPY_STATUS = 8'h28;
  localparam logic [7:0] STALL_CYCLES0 = 8'h2C;
  localparam int REGISTER_COUNT = 15;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] FRAME_DONE = 32'h2;

  // copy status
  localparam int COPY_START_CYCLES = 240;
  localparam int COPY_DONE_TRIES = 400;
  localparam longint NEVER = 64'sd1 << 60;

  // A copy can issue at most the columns of the window row it is reading and
  // of the one it holds, 512 each, while the pixel stream is held back.
  localparam int STARVE_CYCLES = 3000;
  localparam int STARVE_ISSUE_LIMIT = 1024;
  localparam int STALL_LATENCY = 16;

  // clocks
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  real period_ns;
  int period_ps;
  longint cycle = 0;
  longint axil_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // The tester's shift clocks run at 100 MHz with test_mode low, and must
  // never reach the copies. The shift run gives them clk's period instead,
  // one, two and three quarters of it behind clk, so that the four copies
  // shift on four phases.
  logic [3:1] scan_clk = 3'b000;

  task automatic drive_scan_clock(int phase);
    string name;
    wait (period_ps > 0);
    if ($value$plusargs("test=%s", name) && name == "shift") begin
      #((period_ps - period_ps / 2 + phase * period_ps / 4) / 1000.0);
      forever begin
        scan_clk[phase] = 1'b1;
        #((period_ps / 2) / 1000.0);
        scan_clk[phase] = 1'b0;
        #((period_ps - period_ps / 2) / 1000.0);
      end
    end else begin
      forever begin
        #5.0;
        scan_clk[phase] = ~scan_clk[phase];
      end
    end
  endtask

  initial
    drive_scan_clock(1);

  initial
    drive_scan_clock(2);

  initial
    drive_scan_clock(3);

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // design under test
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [1:0] in_valid = 2'b00;
  logic [131:0] in_beat [2];
  wire [1:0] in_ready;

  wire s_pix_tready;
  wire s_prior_tready;
  wire [127:0] m_post_tdata;
  wire m_post_tvalid;
  logic m_post_tready = 1'b0;
  bit outputs_known = 0;
  bit ports_judged = 1;
  wire m_post_tlast;
  wire m_post_tuser;

  logic [7:0] s_axil_awaddr = 8'h00;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0] s_axil_wstrb = 4'h0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [7:0] s_axil_araddr = 8'h00;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = 32'h0;
  wire [31:0] scan_out;

  assign in_ready = {s_prior_tready, s_pix_tready};

  ofe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_pix_tdata(in_beat[0][127:0]),
    .s_pix_tvalid(in_valid[0]),
    .s_pix_tready(s_pix_tready),
    .s_pix_tlast(in_beat[0][128]),
    .s_pix_tuser(in_beat[0][129]),
    .s_prior_tdata(in_beat[1][127:0]),
    .s_prior_tvalid(in_valid[1]),
    .s_prior_tready(s_prior_tready),
    .s_prior_tlast(in_beat[1][128]),
    .s_prior_tuser(in_beat[1][129]),
    .m_post_tdata(m_post_tdata),
    .m_post_tvalid(m_post_tvalid),
    .m_post_tready(m_post_tready),
    .m_post_tlast(m_post_tlast),
    .m_post_tuser(m_post_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  string test_name = "workload";
  int error_count = 0;
  bit finished = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endtask

  always @(posedge clk)
    if (error_count >= MAX_ERRORS)
      finish_run();

  // pseudo-random numbers, the same in every simulator
  logic [31:0] random_state [3] = '{32'h2545_f491, 32'h9e37_79b9, 32'h7f4a_7c15};

  function automatic int next_random(int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return int'(value & 32'h7fff_ffff);
  endfunction

  // case files
  logic [131:0] in_mem [IN_DEPTH];
  logic [131:0] post_mem [POST_DEPTH];
  logic [31:0] cfg_words [16];
  localparam logic [131:0] UNLOADED = {4'hF, 128'h0};

  string case_name [MAX_CASES];
  int case_frames [MAX_CASES];
  int case_height [MAX_CASES];
  int case_pix_base [MAX_CASES];
  int case_prior_base [MAX_CASES];
  int case_post_base [MAX_CASES];
  logic [31:0] case_cfg [MAX_CASES][6];
  int case_count = 0;
  int in_fill = 0;
  int post_fill = 0;

  function automatic bit case_exists(string name);
    int fd;
    fd = $fopen({"tests/cases/", name, "/cfg.hex"}, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic int pix_frame_beats(int id);
    return (case_height[id] + 6) * ROW_BEATS;
  endfunction

  function automatic int block_frame_beats(int id);
    return case_height[id] / 2 * ROW_BEATS;
  endfunction

  // reads cfg.hex only; frames and height stay -1 when it is unusable
  task automatic read_cfg(input string name, output int frames, output int height);
    string path;
    frames = -1;
    height = -1;
    path = {"tests/cases/", name, "/cfg.hex"};
    if (!case_exists(name))
      return;
    for (int i = 0; i < 16; i++)
      cfg_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, cfg_words);
    if (cfg_words[0] < 1 || cfg_words[0] > MAX_FRAMES)
      return;
    if (cfg_words[1] < 8 || cfg_words[1] > 1080 || cfg_words[1][0])
      return;
    frames = int'(cfg_words[0]);
    height = int'(cfg_words[1]);
  endtask

  function automatic bit stream_format_ok(logic [131:0] beat, int index, int rows);
    int row_beat;
    row_beat = index % ROW_BEATS;
    if (beat[131:130] != 2'b00)
      return 0;
    if (beat[129] != (index % (rows * ROW_BEATS) == 0))
      return 0;
    if (beat[128] != (row_beat == ROW_BEATS - 1))
      return 0;
    return 1;
  endfunction

  task automatic load_stream(input string path, input bit to_post, input int first,
                             input int count, input int rows);
    int depth;
    logic [131:0] beat;
    depth = to_post ? POST_DEPTH : IN_DEPTH;
    if (first + count >= depth) begin
      report_error($sformatf("%s does not fit the bench's memory (%0d beats)", path, count));
      finish_run();
    end
    for (int i = first; i <= first + count; i++)
      if (to_post)
        post_mem[i] = UNLOADED;
      else
        in_mem[i] = UNLOADED;
    if (to_post)
      $readmemh(path, post_mem, first);
    else
      $readmemh(path, in_mem, first);
    for (int i = 0; i <= count; i++) begin
      beat = to_post ? post_mem[first + i] : in_mem[first + i];
      if (i == count) begin
        if (beat !== UNLOADED) begin
          report_error($sformatf("%s holds more than %0d beats", path, count));
          finish_run();
        end
      end else if ($isunknown(beat) || !stream_format_ok(beat, i, rows)) begin
        report_error($sformatf("%s beat %0d (line %0d) is missing or breaks the stream format: %h",
                               path, i, i + 1, beat));
        finish_run();
      end
    end
  endtask

  task automatic load_case(input string name, output int id);
    int frames;
    int height;
    string folder;
    read_cfg(name, frames, height);
    if (frames < 0) begin
      report_error($sformatf("case %s: tests/cases/%s/cfg.hex is missing or unusable", name, name));
      finish_run();
    end
    if (case_count == MAX_CASES) begin
      report_error("too many cases in one run");
      finish_run();
    end
    id = case_count;
    case_count++;
    case_name[id] = name;
    case_frames[id] = frames;
    case_height[id] = height;
    for (int i = 0; i < 6; i++)
      case_cfg[id][i] = cfg_words[i];
    folder = {"tests/cases/", name, "/"};
    case_pix_base[id] = in_fill;
    load_stream({folder, "pix.hex"}, 0, in_fill, pix_frame_beats(id) * frames, height + 6);
    in_fill += pix_frame_beats(id) * frames;
    case_prior_base[id] = in_fill;
    load_stream({folder, "prior.hex"}, 0, in_fill, block_frame_beats(id) * frames, height / 2);
    in_fill += block_frame_beats(id) * frames;
    case_post_base[id] = post_fill;
    load_stream({folder, "post.hex"}, 1, post_fill, block_frame_beats(id) * frames, height / 2);
    post_fill += block_frame_beats(id) * frames;
    $display("case %s: %0d frames of height %0d", name, frames, height);
  endtask

  // the case with the fewest rows, and the one whose registers differ from it in
  // the most fields, the smaller of two that tie
  string case_menu [10] = '{"small", "stripes", "edges", "occlusion", "scatter_word", "vinteger",
                            "strong_edge", "exchange", "downward", "workload"};

  task automatic pick_cases(output string first, output string second);
    int frames;
    int height;
    int best_rows;
    logic [31:0] first_cfg [6];
    int second_rows;
    int second_fields;
    first = "";
    second = "";
    best_rows = 1 << 30;
    foreach (case_menu[i]) begin
      read_cfg(case_menu[i], frames, height);
      if (frames > 0 && height < best_rows) begin
        best_rows = height;
        first = case_menu[i];
        for (int j = 0; j < 6; j++)
          first_cfg[j] = cfg_words[j];
      end
    end
    if (first == "") begin
      report_error("no usable case under tests/cases");
      finish_run();
    end
    second_rows = 1 << 30;
    second_fields = 0;
    foreach (case_menu[i]) begin
      read_cfg(case_menu[i], frames, height);
      if (frames > 0 && case_menu[i] != first) begin
        int fields;
        fields = 0;
        for (int j = 1; j < 6; j++)
          if (cfg_words[j] != first_cfg[j])
            fields++;
        if (fields > second_fields || fields > 0 && fields == second_fields && height < second_rows) begin
          second_fields = fields;
          second_rows = height;
          second = case_menu[i];
        end
      end
    end
  endtask

  // input stream drivers, pixels on 0 and priors on 1
  typedef struct {
    int first;
    int count;
    int delay;
    int gap_percent;
  } stream_job_t;

  stream_job_t pix_jobs [$];
  stream_job_t prior_jobs [$];
  bit stream_active [2] = '{0, 0};
  int stream_next [2] = '{0, 0};
  int stream_end [2] = '{0, 0};
  int stream_delay [2] = '{0, 0};
  int stream_gap [2] = '{0, 0};
  bit stream_flush [2] = '{0, 0};
  int stream_hold [2] = '{0, 0};
  longint hold_first_edge [2] = '{0, 0};
  longint hold_last_edge [2] = '{0, 0};
  int beats_taken [2] = '{0, 0};
  longint tuser_edges_pix [$];
  longint tuser_edges_prior [$];
  longint last_progress = 0;
  string stream_label [2] = '{"pixel", "prior"};

  function automatic int queued_jobs(int s);
    return s == 0 ? pix_jobs.size() : prior_jobs.size();
  endfunction

  task automatic step_stream(int s);
    bit taken;
    stream_job_t job;
    taken = in_valid[s] && in_ready[s] === 1'b1;
    if (taken) begin
      beats_taken[s]++;
      stream_next[s]++;
      last_progress = cycle;
      if (in_beat[s][129]) begin
        if (s == 0)
          tuser_edges_pix.push_back(cycle);
        else
          tuser_edges_prior.push_back(cycle);
      end
    end
    if (stream_flush[s]) begin
      stream_flush[s] = 0;
      stream_active[s] = 0;
      if (s == 0)
        pix_jobs.delete();
      else
        prior_jobs.delete();
      in_valid[s] <= 1'b0;
      return;
    end
    if (in_valid[s] && !taken)
      return;
    if (stream_active[s] && stream_next[s] == stream_end[s])
      stream_active[s] = 0;
    if (!stream_active[s] && queued_jobs(s) > 0) begin
      job = s == 0 ? pix_jobs.pop_front() : prior_jobs.pop_front();
      stream_active[s] = 1;
      stream_next[s] = job.first;
      stream_end[s] = job.first + job.count;
      stream_delay[s] = job.delay;
      stream_gap[s] = job.gap_percent;
    end
    if (!stream_active[s]) begin
      in_valid[s] <= 1'b0;
    end else if (stream_delay[s] > 0) begin
      stream_delay[s]--;
      in_valid[s] <= 1'b0;
    end else if (stream_hold[s] > 0) begin
      if (hold_first_edge[s] < 0)
        hold_first_edge[s] = cycle;
      hold_last_edge[s] = cycle;
      stream_hold[s]--;
      in_valid[s] <= 1'b0;
    end else if (stream_gap[s] > 0 && next_random(s) % 100 < stream_gap[s]) begin
      in_valid[s] <= 1'b0;
    end else begin
      in_valid[s] <= 1'b1;
      in_beat[s] <= in_mem[stream_next[s]];
    end
  endtask

  initial begin
    in_beat[0] = 132'h0;
    in_beat[1] = 132'h0;
  end

  always @(posedge clk) begin
    step_stream(0);
    step_stream(1);
  end

  function automatic bit stream_idle(int s);
    return !stream_active[s] && queued_jobs(s) == 0 && !in_valid[s];
  endfunction

  task automatic push_stream(int s, int first, int count, int delay, int gap_percent);
    stream_job_t job;
    job.first = first;
    job.count = count;
    job.delay = delay;
    job.gap_percent = gap_percent;
    if (s == 0)
      pix_jobs.push_back(job);
    else
      prior_jobs.push_back(job);
  endtask

  task automatic send_frame(int id, int frame, int pix_delay = 0, int prior_delay = 0,
                            int gap_percent = 0);
    @(negedge clk);
    push_stream(0, case_pix_base[id] + frame * pix_frame_beats(id), pix_frame_beats(id),
                pix_delay, gap_percent);
    push_stream(1, case_prior_base[id] + frame * block_frame_beats(id), block_frame_beats(id),
                prior_delay, gap_percent);
  endtask

  // posterior stream: ready, scoreboard and protocol
  int post_stall_left = 0;
  int post_random_percent = 0;

  always @(posedge clk) begin
    if (post_stall_left > 0) begin
      post_stall_left--;
      m_post_tready <= 1'b0;
    end else if (post_random_percent > 0 && next_random(2) % 100 < post_random_percent) begin
      m_post_tready <= 1'b0;
    end else begin
      m_post_tready <= 1'b1;
    end
  end

  typedef struct {
    int case_id;
    int frame;
    int first;
    int count;
  } expect_job_t;

  expect_job_t expect_jobs [$];
  int post_beat = 0;
  int post_beats_total = 0;
  int frames_done = 0;
  longint frame_end_edges [$];
  longint frame_first_edge [MAX_FRAMES];
  longint frame_last_edge [MAX_FRAMES];
  longint row_start_edge [MAX_FRAMES][MAX_BLOCK_ROWS];

  task automatic expect_frame(int id, int frame);
    expect_job_t job;
    @(negedge clk);
    job.case_id = id;
    job.frame = frame;
    job.first = case_post_base[id] + frame * block_frame_beats(id);
    job.count = block_frame_beats(id);
    expect_jobs.push_back(job);
  endtask

  // the frame at the head was cut by a core reset; its remaining beats never come
  task automatic drop_expected_head();
    @(negedge clk);
    if (expect_jobs.size() > 0) begin
      $display("core reset cut case %s frame %0d after %0d of %0d posterior beats, with %0d pixel and %0d prior beats taken",
               case_name[expect_jobs[0].case_id], expect_jobs[0].frame, post_beat,
               expect_jobs[0].count, beats_taken[0], beats_taken[1]);
      void'(expect_jobs.pop_front());
    end
    post_beat = 0;
  endtask

  always @(posedge clk) begin
    expect_job_t job;
    logic [131:0] want;
    logic [131:0] got;
    int slot;
    // judge no beat before the first reset has reached the logic
    if (outputs_known && m_post_tvalid === 1'b1 && m_post_tready) begin
      last_progress = cycle;
      post_beats_total++;
      got = {2'b00, m_post_tuser, m_post_tlast, m_post_tdata};
      if (expect_jobs.size() == 0) begin
        report_error($sformatf("posterior beat with no frame expected: tuser %b tlast %b tdata %h",
                               m_post_tuser, m_post_tlast, m_post_tdata));
      end else begin
        job = expect_jobs[0];
        want = post_mem[job.first + post_beat];
        if (m_post_tuser !== (post_beat == 0))
          report_error($sformatf("protocol: case %s frame %0d beat %0d has tuser %b",
                                 case_name[job.case_id], job.frame, post_beat, m_post_tuser));
        if (m_post_tlast !== (post_beat % ROW_BEATS == ROW_BEATS - 1))
          report_error($sformatf("protocol: case %s frame %0d beat %0d has tlast %b",
                                 case_name[job.case_id], job.frame, post_beat, m_post_tlast));
        if (got !== want)
          report_error($sformatf("mismatch: case %s frame %0d beat %0d (block row %0d, blocks %0d to %0d)\n  expected tuser %b tlast %b tdata %h\n  got      tuser %b tlast %b tdata %h",
                                 case_name[job.case_id], job.frame, post_beat,
                                 post_beat / ROW_BEATS, post_beat % ROW_BEATS * 4,
                                 post_beat % ROW_BEATS * 4 + 3,
                                 want[129], want[128], want[127:0],
                                 m_post_tuser, m_post_tlast, m_post_tdata));
        slot = frames_done < MAX_FRAMES ? frames_done : MAX_FRAMES - 1;
        if (post_beat == 0)
          frame_first_edge[slot] = cycle;
        if (post_beat % ROW_BEATS == 0)
          row_start_edge[slot][post_beat / ROW_BEATS] = cycle;
        post_beat++;
        if (post_beat == job.count) begin
          frame_last_edge[slot] = cycle;
          frame_end_edges.push_back(cycle);
          frames_done++;
          post_beat = 0;
          void'(expect_jobs.pop_front());
        end
      end
    end
  end

  // reset windows
  int core_low_count = 0;
  int core_high_count = 0;
  int core_fall_count = 0;
  int axil_low_count = 0;
  int axil_high_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_count <= core_low_count + 1;
      core_high_count <= 0;
    end else begin
      core_low_count <= 0;
      if (core_high_count < 1000000)
        core_high_count <= core_high_count + 1;
    end
    if (!rst_n && core_low_count == 0)
      core_fall_count <= 1;
    else if (core_fall_count < 1000000)
      core_fall_count <= core_fall_count + 1;
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_low_count <= axil_low_count + 1;
      axil_high_count <= 0;
    end else begin
      axil_low_count <= 0;
      if (axil_high_count < 1000000)
        axil_high_count <= axil_high_count + 1;
    end
  end

  // a pulse shorter than the grace is judged from the grace on
  function automatic bit core_reset_arriving();
    return (!rst_n && core_low_count < CORE_GRACE) || core_fall_count < CORE_GRACE;
  endfunction

  function automatic bit core_in_reset();
    return !core_reset_arriving() && (!rst_n || core_high_count < RING_CLEAR_CYCLES);
  endfunction

  // frames, tuser beats and resets as the copy status checks count them: a
  // frame that a core reset cuts, and beats taken before it, do not count
  int core_reset_count = 0;
  int axil_reset_count = 0;
  longint core_reset_last_edge = 0;
  int reset_frames_base = 0;
  int reset_pix_base = 0;
  int reset_prior_base = 0;

  always @(posedge clk) begin
    if (!rst_n && core_low_count == 0)
      core_reset_count++;
    if (!rst_n || core_reset_arriving()) begin
      core_reset_last_edge = cycle;
      reset_frames_base = frames_done;
      reset_pix_base = tuser_edges_pix.size();
      reset_prior_base = tuser_edges_prior.size();
    end
  end

  always @(posedge axil_clk)
    if (!axil_rst_n && axil_low_count == 0)
      axil_reset_count++;

  function automatic bit in_core_reset_window(longint accepted);
    return !rst_n || accepted <= core_reset_last_edge + longint'(CORE_GRACE);
  endfunction

  // earliest edge at which frame n after the last core reset can have
  // started, or NEVER while its tuser beats have not both been taken
  function automatic longint frame_start_floor(int n);
    longint floor;
    int pix;
    int prior;
    pix = reset_pix_base + n;
    prior = reset_prior_base + n;
    if (n < 0 || pix >= tuser_edges_pix.size() || prior >= tuser_edges_prior.size())
      return NEVER;
    floor = core_reset_last_edge;
    if (tuser_edges_pix[pix] > floor)
      floor = tuser_edges_pix[pix];
    if (tuser_edges_prior[prior] > floor)
      floor = tuser_edges_prior[prior];
    if (n > 0 && frame_end_edges[reset_frames_base + n - 1] > floor)
      floor = frame_end_edges[reset_frames_base + n - 1];
    return floor;
  endfunction

  // frames finished after the last core reset and before the given edge
  function automatic int frames_ended_before(longint accepted);
    int count;
    count = 0;
    for (int i = reset_frames_base; i < frame_end_edges.size(); i++)
      if (frame_end_edges[i] < accepted)
        count++;
    return count;
  endfunction

  // stream protocol and core reset checks
  logic held_valid = 1'b0;
  logic [129:0] held_beat;

  always @(posedge clk) begin
    if (ports_judged && core_in_reset()) begin
      if (s_pix_tready !== 1'b0 || s_prior_tready !== 1'b0 || m_post_tvalid !== 1'b0)
        report_error($sformatf("core reset: s_pix_tready %b s_prior_tready %b m_post_tvalid %b must be low during the reset and the %0d cycles after it",
                               s_pix_tready, s_prior_tready, m_post_tvalid, RING_CLEAR_CYCLES));
    end else if (ports_judged && held_valid && rst_n && !core_reset_arriving()) begin
      if (m_post_tvalid !== 1'b1)
        report_error("protocol: m_post_tvalid fell before m_post_tready");
      else if ({m_post_tuser, m_post_tlast, m_post_tdata} !== held_beat)
        report_error("protocol: posterior beat changed while waiting for m_post_tready");
    end
    held_valid <= m_post_tvalid === 1'b1 && !m_post_tready && rst_n;
    held_beat <= {m_post_tuser, m_post_tlast, m_post_tdata};
    if (outputs_known) begin
      if ($isunknown({s_pix_tready, s_prior_tready, m_post_tvalid}))
        report_error($sformatf("unknown stream control output: s_pix_tready %b s_prior_tready %b m_post_tvalid %b",
                               s_pix_tready, s_prior_tready, m_post_tvalid));
      if (m_post_tvalid === 1'b1 && $isunknown({m_post_tuser, m_post_tlast, m_post_tdata}))
        report_error("unknown posterior beat while m_post_tvalid is high");
    end
  end

  // register port protocol and register reset checks
  logic held_bvalid = 1'b0;
  logic held_rvalid = 1'b0;
  logic [1:0] held_bresp;
  logic [33:0] held_read;

  always @(posedge axil_clk) begin
    if (!axil_rst_n && axil_low_count >= AXIL_GRACE || axil_rst_n && axil_high_count < 2) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        report_error($sformatf("register reset: awready %b wready %b arready %b bvalid %b rvalid %b must be low during the reset",
                               s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                               s_axil_rvalid));
    end else if (axil_rst_n) begin
      if (held_bvalid && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
        report_error("protocol: write response changed before s_axil_bready");
      if (held_rvalid && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== held_read))
        report_error("protocol: read response changed before s_axil_rready");
    end
    held_bvalid <= s_axil_bvalid === 1'b1 && !s_axil_bready && axil_rst_n;
    held_rvalid <= s_axil_rvalid === 1'b1 && !s_axil_rready && axil_rst_n;
    held_bresp <= s_axil_bresp;
    held_read <= {s_axil_rresp, s_axil_rdata};
    if (outputs_known) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
        report_error($sformatf("unknown register port output: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                               s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                               s_axil_rvalid, irq));
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
        report_error("unknown read data while s_axil_rvalid is high");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        report_error("unknown write response while s_axil_bvalid is high");
    end
  end

  // watchdogs
  longint watchdog_limit = 400000;

  function automatic longint frame_budget(int height, int frames);
    return longint'(frames) * (longint'(height) + 64'd8) * 64'd2400;
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (expect_jobs.size() == 0)
      last_progress = cycle;
    if (cycle - last_progress > longint'(PROGRESS_LIMIT)) begin
      report_error($sformatf("watchdog: no stream beat for %0d cycles, %0d posterior frames outstanding, %0d pixel and %0d prior beats taken",
                             PROGRESS_LIMIT, expect_jobs.size(), beats_taken[0], beats_taken[1]));
      finish_run();
    end
  end

  // copy status, judged on every read of COPY_STATUS and STALL_CYCLES
  longint read_accept_edge = 0;
  int copy_core_epoch = -1;
  int copy_axil_epoch = -1;
  bit copy_previous_valid = 0;
  logic [3:0] copy_previous_busy;
  int copy_previous_frames;
  int copy_rise_frame [4] = '{-1, -1, -1, -1};
  bit copy_fell [4] = '{0, 0, 0, 0};
  bit copy_armed [4] = '{0, 0, 0, 0};
  bit copy_done_seen [4] = '{0, 0, 0, 0};
  longint copy_done_edge [4];
  int stall_epoch = -1;
  logic [31:0] stall_last [4];
  int frames_checked = 0;
  logic [3:0] copy_clear_mask = 4'hF;
  int stall_base_epoch = -1;
  logic [31:0] stall_base [4];

  function automatic void note_copy_status(logic [31:0] value, longint accepted);
    logic [3:0] busy;
    logic [3:0] done;
    int ended;
    longint floor;
    busy = value[3:0];
    done = value[11:8];
    if ((value & ~32'h0000_0F0F) != 0)
      report_error($sformatf("COPY_STATUS reads 0x%h: bits outside COPY_BUSY and COPY_DONE are set", value));

    // a core reset clears COPY_BUSY; reads while it arrives are judged by the runs
    if (in_core_reset_window(accepted)) begin
      copy_previous_valid = 0;
      return;
    end
    if (copy_core_epoch != core_reset_count) begin
      copy_core_epoch = core_reset_count;
      copy_previous_valid = 0;
      for (int k = 0; k < 4; k++) begin
        copy_rise_frame[k] = -1;
        copy_fell[k] = 0;
        copy_armed[k] = 0;
      end
    end
    if (copy_axil_epoch != axil_reset_count) begin
      copy_axil_epoch = axil_reset_count;
      for (int k = 0; k < 4; k++) begin
        copy_armed[k] = 0;
        copy_done_seen[k] = 0;
      end
    end

    ended = frames_ended_before(accepted);
    for (int k = 0; k < 4; k++) begin
      // a rise seen between two reads of one frame
      if (copy_previous_valid && ended == copy_previous_frames && busy[k] && !copy_previous_busy[k]) begin
        floor = frame_start_floor(ended);
        if (floor == NEVER)
          report_error($sformatf("COPY_BUSY bit %0d rose before both tuser beats of frame %0d were taken",
                                 k, ended));
        else if (accepted - floor <= longint'(COPY_START_CYCLES))
          report_error($sformatf("COPY_BUSY bit %0d reads one %0d cycles after frame %0d could start, expected more than %0d",
                                 k, accepted - floor, ended, COPY_START_CYCLES));
        if (copy_rise_frame[k] == ended && copy_fell[k])
          report_error($sformatf("COPY_BUSY bit %0d fell and rose again within frame %0d", k, ended));
        copy_rise_frame[k] = ended;
        copy_fell[k] = 0;
      end
      if (copy_previous_valid && !busy[k] && copy_previous_busy[k])
        copy_fell[k] = 1;

      // busy until the read at which the done bit first reads one
      if (copy_armed[k] && !busy[k] && !done[k])
        report_error($sformatf("COPY_STATUS reads 0x%h: copy %0d is neither busy nor done after a read that showed it busy",
                               value, k));
      if (done[k])
        copy_armed[k] = 0;
      else if (busy[k])
        copy_armed[k] = 1;
      if (done[k] && !copy_done_seen[k]) begin
        copy_done_seen[k] = 1;
        copy_done_edge[k] = accepted;
        if (busy[k] && copy_rise_frame[k] >= 0
            && accepted <= frame_start_floor(copy_rise_frame[k] + 1) + longint'(COPY_START_CYCLES))
          report_error($sformatf("COPY_STATUS reads 0x%h: COPY_BUSY bit %0d is still one at the first read of its COPY_DONE bit",
                                 value, k));
      end
    end
    copy_previous_valid = 1;
    copy_previous_busy = busy;
    copy_previous_frames = ended;
  endfunction

  // the counts only grow between core resets
  function automatic void note_stall_count(int k, logic [31:0] value, longint accepted);
    if (in_core_reset_window(accepted))
      return;
    if (stall_epoch != core_reset_count) begin
      stall_epoch = core_reset_count;
      for (int i = 0; i < 4; i++)
        stall_last[i] = 32'h0;
    end
    if (value < stall_last[k])
      report_error($sformatf("STALL_CYCLES%0d went down from %0d to %0d", k, stall_last[k], value));
    stall_last[k] = value;
  endfunction

  // one place judges the copy reads, so that the judging code is built once
  bit note_request = 0;
  logic [7:0] note_address;
  logic [31:0] note_data;

  always @(posedge note_request) begin
    if (note_address == COPY_STATUS)
      note_copy_status(note_data, read_accept_edge);
    else
      note_stall_count(int'(note_address - STALL_CYCLES0) / 4, note_data, read_accept_edge);
    note_request = 0;
  end

  // register port master
  // drive and sample at the falling clk edge before each axil_clk rise, so
  // that the master never races the design at the rising edge

  task automatic axil_step();
    do
      @(negedge clk);
    while (axil_clk !== 1'b0);
  endtask

  task automatic axil_steps(int count);
    repeat (count)
      axil_step();
  endtask

  task automatic axil_timeout(string what, int waited);
    if (waited > AXIL_TIMEOUT) begin
      report_error($sformatf("watchdog: register %s not accepted after %0d cycles", what, AXIL_TIMEOUT));
      finish_run();
    end
  endtask

  // now = 1 presents the request at the current sample point
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF, input bit now = 0);
    bit address_done;
    bit data_done;
    int waited;
    if (!now)
      axil_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1;
      axil_step();
      waited++;
      axil_timeout($sformatf("write to 0x%h", address), waited);
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
    end
    if (s_axil_bvalid !== 1'b1)
      report_error($sformatf("write to 0x%h: s_axil_bvalid did not rise with the accepting edge", address));
    waited = 0;
    while (!(s_axil_bvalid === 1'b1 && s_axil_bready)) begin
      axil_step();
      waited++;
      axil_timeout($sformatf("write response for 0x%h", address), waited);
    end
    if (s_axil_bresp !== 2'b00)
      report_error($sformatf("write to 0x%h: bresp %b, not OKAY", address, s_axil_bresp));
    if (address == COPY_STATUS && strobe[1])
      for (int k = 0; k < 4; k++)
        if (data[8 + k]) begin
          copy_done_seen[k] = 0;
          copy_armed[k] = 0;
        end
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, input bit now = 0);
    int waited;
    if (!now)
      axil_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      axil_step();
      waited++;
      axil_timeout($sformatf("read of 0x%h", address), waited);
    end
    read_accept_edge = cycle;
    axil_step();
    s_axil_arvalid = 1'b0;
    if (s_axil_rvalid !== 1'b1)
      report_error($sformatf("read of 0x%h: s_axil_rvalid did not rise with the accepting edge", address));
    waited = 0;
    while (!(s_axil_rvalid === 1'b1 && s_axil_rready)) begin
      axil_step();
      waited++;
      axil_timeout($sformatf("read response for 0x%h", address), waited);
    end
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00)
      report_error($sformatf("read of 0x%h: rresp %b, not OKAY", address, s_axil_rresp));
    if (address >= COPY_STATUS && address < STALL_CYCLES0 + 8'd16 && address[1:0] == 2'b00) begin
      note_address = address;
      note_data = data;
      note_request = 1;
      wait (!note_request);
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] want,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input string when = "",
                                input bit now = 0);
    logic [31:0] got;
    axil_read(address, got, now);
    if ((got & mask) !== (want & mask))
      report_error($sformatf("register 0x%h %s: read 0x%h, expected 0x%h (bits 0x%h)",
                             address, when, got, want, mask));
  endtask

  task automatic check_irq(logic want, string when);
    axil_steps(3);
    if (irq !== want)
      report_error($sformatf("irq is %b %s, expected %b", irq, when, want));
  endtask

  task automatic poll_register(input logic [7:0] address, input logic [31:0] want,
                               input logic [31:0] mask, input string what);
    logic [31:0] got;
    int tries;
    tries = 0;
    do begin
      axil_read(address, got);
      tries++;
      if (tries > 200) begin
        report_error($sformatf("register 0x%h never read 0x%h (bits 0x%h) %s; last 0x%h",
                               address, want, mask, what, got));
        return;
      end
    end while ((got & mask) !== (want & mask));
  endtask

  // register model for the register test
  logic [31:0] reset_value [REGISTER_COUNT] = '{32'h0, 32'h0, 32'd1080, 32'h24800, 32'h1F000,
                                                32'h1C800, 32'hA0, 32'h0, 32'h0, 32'h4F464531,
                                                32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  logic [31:0] write_mask [REGISTER_COUNT] = '{32'h3, 32'h0, 32'h7FE, 32'h7FFFF, 32'h7FFFF,
                                               32'h7FFFF, 32'hFF, 32'h0, 32'h0, 32'h0,
                                               32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  logic [31:0] model [REGISTER_COUNT];

  function automatic void model_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    int index;
    logic [31:0] byte_mask;
    if (address[1:0] != 2'b00 || address >= 8'h3C)
      return;
    index = int'(address[7:2]);
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    model[index] = (model[index] & ~(byte_mask & write_mask[index])) |
                   (data & byte_mask & write_mask[index]);
  endfunction

  task automatic write_and_model(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axil_write(address, data, strobe);
    model_write(address, data, strobe);
  endtask

  task automatic check_model(string when);
    for (int i = 0; i < REGISTER_COUNT; i++)
      check_register(8'(i * 4), model[i], 32'hFFFF_FFFF, when);
  endtask

  // common steps
  task automatic apply_resets();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    axil_steps(32);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    outputs_known = 1;
    if (test_name != "shift")
      check_copies_cleared(32'h0, "after the first reset");
  endtask

  task automatic program_case(int id, logic [31:0] height_value = 0);
    axil_write(FRAME_HEIGHT, height_value == 0 ? case_cfg[id][1] : height_value);
    axil_write(DET_THRESHOLD, case_cfg[id][2]);
    axil_write(MEAS_NOISE, case_cfg[id][3]);
    axil_write(PROCESS_NOISE, case_cfg[id][4]);
    axil_write(HOLE_VAR, case_cfg[id][5]);
  endtask

  // While a run waits, one process reads COPY_STATUS all the time and checks
  // each finished frame's copies. It is the only caller of the checks, so
  // that the simulator builds them once.
  bit watching = 0;
  bit watcher_busy = 0;

  initial
    forever begin
      wait (watching);
      watcher_busy = 1;
      watch_copies();
      watcher_busy = 0;
    end

  task automatic watch_copies();
    logic [31:0] value;
    if (frames_checked < frames_done) begin
      check_copy_frame(frames_checked);
      frames_checked++;
    end else begin
      axil_read(COPY_STATUS, value);
    end
  endtask

  task automatic stop_watching();
    watching = 0;
    wait (!watcher_busy);
  endtask

  task automatic wait_frames(int count);
    watching = 1;
    wait (frames_done >= count && frames_checked >= frames_done);
    stop_watching();
  endtask

  task automatic wait_beats(int count);
    watching = 1;
    wait (post_beats_total >= count);
    stop_watching();
  endtask

  // no beat may follow the last frame, and every input beat must have been taken
  task automatic finish_traffic(int quiet_cycles = 1000);
    repeat (quiet_cycles)
      @(posedge clk);
    if (expect_jobs.size() != 0)
      report_error($sformatf("%0d posterior frames never completed", expect_jobs.size()));
    for (int s = 0; s < 2; s++)
      if (!stream_idle(s))
        report_error($sformatf("%s stream: beat %0d was never taken", stream_label[s], stream_next[s]));
    check_copies_idle("at the end of the run");
  endtask

  // after a frame: every copy done, then COPY_BUSY zero, stalls within the
  // frame, and COPY_DONE cleared under wstrb[1] only
  task automatic check_copy_frame(int frame);
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] stalls [4];
    longint next_floor;
    longint last_idle_read;
    int tries;
    string order;

    tries = 0;
    do begin
      axil_read(COPY_STATUS, value);
      tries++;
      if (tries > COPY_DONE_TRIES) begin
        report_error($sformatf("frame %0d: COPY_DONE never read 0xF; last COPY_STATUS 0x%h", frame, value));
        return;
      end
    end while (value[11:8] != 4'hF);
    next_floor = frame_start_floor(frame - reset_frames_base + 1);
    if (value[3:0] != 4'h0)
      report_error($sformatf("frame %0d: COPY_STATUS reads 0x%h once COPY_DONE reads 0xF, expected COPY_BUSY 0",
                             frame, value));

    // COPY_DONE and FRAME_DONE are not ordered; the log shows how they fell
    order = "";
    for (int k = 0; k < 4; k++)
      order = {order, $sformatf(" %0d", copy_done_edge[k] - frame_end_edges[frame])};
    $display("frame %0d: COPY_DONE bits first read at%s cycles from the last posterior beat",
             frame, order);

    if (stall_base_epoch != core_reset_count) begin
      stall_base_epoch = core_reset_count;
      for (int k = 0; k < 4; k++)
        stall_base[k] = 32'h0;
    end
    for (int k = 0; k < 4; k++)
      axil_read(STALL_CYCLES0 + 8'(4 * k), stalls[k]);
    last_idle_read = read_accept_edge;
    if (last_idle_read > next_floor + longint'(COPY_START_CYCLES))
      report_error($sformatf("frame %0d: the copy checks read too late, %0d cycles after the next frame could start",
                             frame, last_idle_read - next_floor));
    axil_read(FRAME_CYCLES, cycles);
    for (int k = 0; k < 4; k++) begin
      if (stalls[k] - stall_base[k] > cycles)
        report_error($sformatf("frame %0d: STALL_CYCLES%0d grew by %0d, more than FRAME_CYCLES %0d",
                               frame, k, stalls[k] - stall_base[k], cycles));
      stall_base[k] = stalls[k];
    end

    axil_write(COPY_STATUS, 32'h0000_0F00, 4'b0001);
    check_register(COPY_STATUS, 32'h0000_0F00, 32'hFFFF_FF00,
                   $sformatf("after frame %0d and a write of 0xF00 with wstrb 0001", frame));
    axil_write(COPY_STATUS, {20'h0, copy_clear_mask, 8'h00}, 4'b0010);
    check_register(COPY_STATUS, {20'h0, ~copy_clear_mask, 8'h00}, 32'hFFFF_FF00,
                   $sformatf("after frame %0d and a write of 0x%h00 with wstrb 0010", frame, copy_clear_mask));
  endtask

  task automatic check_copies_idle(string when);
    logic [31:0] value;
    logic [31:0] count;
    wait_frames(frames_done);
    for (int k = 0; k < 4; k++) begin
      axil_read(STALL_CYCLES0 + 8'(4 * k), count);
      if (stall_base_epoch == core_reset_count && count != stall_base[k])
        report_error($sformatf("STALL_CYCLES%0d reads %0d %s, %0d after the last frame, with no copy busy since",
                               k, count, when, stall_base[k]));
    end
    axil_read(COPY_STATUS, value);
    if (value[3:0] != 4'h0)
      report_error($sformatf("COPY_STATUS reads 0x%h %s, expected COPY_BUSY 0", value, when));
  endtask

  // COPY_BUSY and every STALL_CYCLES count zero, COPY_DONE as given
  task automatic check_copies_cleared(logic [31:0] done, string when, bit now = 0);
    logic [31:0] count;
    check_register(COPY_STATUS, done, 32'hFFFF_FFFF, when, now);
    for (int k = 0; k < 4; k++) begin
      axil_read(STALL_CYCLES0 + 8'(4 * k), count);
      if (count != 32'h0)
        report_error($sformatf("STALL_CYCLES%0d reads %0d %s, expected 0", k, count, when));
    end
  endtask

  function automatic longint frame_span(int slot, longint pix_tuser, longint prior_tuser);
    longint start;
    start = pix_tuser > prior_tuser ? pix_tuser : prior_tuser;
    if (slot > 0 && frame_last_edge[slot - 1] > start)
      start = frame_last_edge[slot - 1];
    return frame_last_edge[slot] - start;
  endfunction

  task automatic check_frame_cycles(int slot, longint pix_tuser, longint prior_tuser);
    logic [31:0] got;
    longint span;
    span = frame_span(slot, pix_tuser, prior_tuser);
    axil_read(FRAME_CYCLES, got);
    $display("frame %0d: FRAME_CYCLES %0d, %0d cycles seen from the later tuser beat", slot, got, span);
    if (longint'(got) > span + 1 || longint'(got) < span - longint'(FRAME_CYCLES_SLACK))
      report_error($sformatf("FRAME_CYCLES reads %0d; the bench saw %0d cycles from the later tuser to the last beat",
                             got, span));
  endtask

  // runs
  task automatic run_case(string name);
    int id;
    logic [31:0] count;
    load_case(name, id);
    watchdog_limit = 60000 + frame_budget(case_height[id], case_frames[id]);
    apply_resets();
    program_case(id);
    axil_write(CONTROL, ENABLE);
    for (int f = 0; f < case_frames[id]; f++) begin
      expect_frame(id, f);
      send_frame(id, f);
    end
    wait_frames(case_frames[id]);
    poll_register(FRAME_COUNT, case_frames[id], 32'hFFFF_FFFF, "after the last frame");
    check_register(STATUS, FRAME_DONE, BUSY | FRAME_DONE, "after the last frame");
    check_frame_cycles(case_frames[id] - 1, tuser_edges_pix[case_frames[id] - 1],
                       tuser_edges_prior[case_frames[id] - 1]);
    finish_traffic();
  endtask

  task automatic run_workload();
    int id;
    int first_row;
    int last_row;
    longint span_sum;
    int row_sum;
    longint start_edge;
    real row_cycles;
    real overhead;
    real pixels_per_cycle;
    load_case("workload", id);
    watchdog_limit = 60000 + frame_budget(case_height[id], case_frames[id]);
    apply_resets();
    program_case(id);
    axil_write(CONTROL, ENABLE);
    for (int f = 0; f < case_frames[id]; f++) begin
      expect_frame(id, f);
      send_frame(id, f);
    end
    wait_frames(case_frames[id]);
    poll_register(FRAME_COUNT, case_frames[id], 32'hFFFF_FFFF, "after the last frame");
    check_frame_cycles(case_frames[id] - 1, tuser_edges_pix[case_frames[id] - 1],
                       tuser_edges_prior[case_frames[id] - 1]);
    finish_traffic();

    start_edge = tuser_edges_pix[0] < tuser_edges_prior[0] ? tuser_edges_pix[0] : tuser_edges_prior[0];
    $display("FIGURE cycles %0d", frame_last_edge[case_frames[id] - 1] - start_edge + 1);
    first_row = 2;
    last_row = case_height[id] / 2 - 3;
    if (last_row <= first_row) begin
      report_error("the workload frames are too short to measure the row time");
      return;
    end
    span_sum = 0;
    row_sum = 0;
    for (int f = 0; f < case_frames[id]; f++) begin
      span_sum += row_start_edge[f][last_row] - row_start_edge[f][first_row];
      row_sum += 2 * (last_row - first_row);
    end
    row_cycles = real'(span_sum) / real'(row_sum);
    $display("FIGURE row_cycles %0.2f", row_cycles);
    if (case_frames[id] > 1) begin
      overhead = 0.0;
      for (int f = 1; f < case_frames[id]; f++)
        overhead += real'(frame_first_edge[f] - frame_first_edge[f - 1]) - case_height[id] * row_cycles;
      overhead = overhead / (case_frames[id] - 1);
      $display("FIGURE frame_overhead_cycles %0.0f", overhead);
      pixels_per_cycle = 1920.0 * 1080.0 / (1080.0 * row_cycles + overhead);
      $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    end else begin
      report_error("the workload needs two frames to measure the frame overhead");
    end
  endtask

  task automatic run_regs();
    string first_name;
    string second_name;
    int a;
    int b;
    logic [31:0] got;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [7:0] unmapped [7] = '{8'h3C, 8'h40, 8'h44, 8'h48, 8'h80, 8'hC0, 8'hFC};
    logic [31:0] height_a;
    logic [31:0] height_b;
    bit address_seen;
    bit data_seen;
    bit read_seen;
    longint address_edge;
    longint data_edge;
    longint read_edge;
    int waited;
    logic [31:0] stalls [4];
    logic [31:0] copy_writes [6] = '{32'hFFFF_F0FF, 32'h0000_0200, 32'h0000_0F00, 32'h0000_000F,
                                     32'h0000_0500, 32'hFFFF_FFFF};
    logic [3:0] copy_strobes [6] = '{4'b1101, 4'b0010, 4'b0001, 4'b1111, 4'b0011, 4'b1111};
    logic [3:0] copy_left [6] = '{4'hF, 4'hD, 4'hD, 4'hD, 4'h8, 4'h0};

    pick_cases(first_name, second_name);
    load_case(first_name, a);
    if (second_name != "") begin
      load_case(second_name, b);
    end else begin
      $display("note: no second case with other register values; the shadow check uses one case twice");
      b = a;
    end
    watchdog_limit = 120000 + frame_budget(case_height[a], 1) + frame_budget(case_height[b], 1);
    apply_resets();

    // reset values
    for (int i = 0; i < REGISTER_COUNT; i++)
      model[i] = reset_value[i];
    check_model("after reset");
    if (irq !== 1'b0)
      report_error("irq is high after reset");

    // read and write of every field
    for (int i = 0; i < REGISTER_COUNT; i++)
      foreach (patterns[p]) begin
        write_and_model(8'(i * 4), patterns[p]);
        check_register(8'(i * 4), model[i], 32'hFFFF_FFFF, $sformatf("after writing 0x%h", patterns[p]));
      end
    for (int i = 2; i < 7; i++) begin
      write_and_model(8'(i * 4), 32'hFFFF_FFFF);
      write_and_model(8'(i * 4), 32'h0000_0000, 4'b0010);
      check_register(8'(i * 4), model[i], 32'hFFFF_FFFF, "after a write with wstrb 0010");
      write_and_model(8'(i * 4), 32'h1234_5678, 4'b0100);
      check_register(8'(i * 4), model[i], 32'hFFFF_FFFF, "after a write with wstrb 0100");
      write_and_model(8'(i * 4), 32'h0000_0000, 4'b0000);
      check_register(8'(i * 4), model[i], 32'hFFFF_FFFF, "after a write with wstrb 0000");
      write_and_model(8'(i * 4), 32'hFFFF_FFFF, 4'b1001);
      check_register(8'(i * 4), model[i], 32'hFFFF_FFFF, "after a write with wstrb 1001");
    end
    write_and_model(CONTROL, 32'h0000_0003, 4'b0001);
    write_and_model(CONTROL, 32'h0000_0000, 4'b1110);
    check_register(CONTROL, model[0], 32'hFFFF_FFFF, "after a write with wstrb 1110");
    write_and_model(CONTROL, 32'h0000_0000);

    // unmapped addresses
    foreach (unmapped[i]) begin
      check_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "(unmapped)");
      axil_write(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "(unmapped, after a write)");
    end
    check_model("after writes to unmapped addresses");

    // a read and a write at one edge
    write_and_model(FRAME_HEIGHT, 32'h0000_0123);
    axil_step();
    s_axil_awaddr = FRAME_HEIGHT;
    s_axil_wdata = 32'h0000_0456;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = FRAME_HEIGHT;
    s_axil_arvalid = 1'b1;
    address_seen = 0;
    data_seen = 0;
    read_seen = 0;
    waited = 0;
    while (!(address_seen && data_seen && read_seen)) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_seen = 1;
        address_edge = axil_cycle;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_seen = 1;
        data_edge = axil_cycle;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        read_seen = 1;
        read_edge = axil_cycle;
      end
      axil_step();
      waited++;
      axil_timeout("read and write at one edge", waited);
      s_axil_awvalid = s_axil_awvalid && !address_seen;
      s_axil_wvalid = s_axil_wvalid && !data_seen;
      s_axil_arvalid = s_axil_arvalid && !read_seen;
    end
    if (address_edge != read_edge || data_edge != read_edge)
      report_error("a read and a write issued together were not accepted at one edge");
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== 32'h0000_0122)
      report_error($sformatf("read at the edge of a write returned 0x%h (rvalid %b), expected the old 0x122",
                             s_axil_rdata, s_axil_rvalid));
    if (s_axil_bvalid !== 1'b1)
      report_error("write at the edge of a read: no response");
    model_write(FRAME_HEIGHT, 32'h0000_0456, 4'hF);
    check_register(FRAME_HEIGHT, model[2], 32'hFFFF_FFFF, "after the write at the edge of a read");

    // a waiting write response holds off the next write
    axil_step();
    s_axil_bready = 1'b0;
    axil_write_no_response(HOLE_VAR, 32'h11);
    s_axil_awaddr = HOLE_VAR;
    s_axil_wdata = 32'h22;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (8) begin
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1)
        report_error("a write was accepted while the previous write response waited");
      if (s_axil_bvalid !== 1'b1)
        report_error("s_axil_bvalid fell before s_axil_bready");
      axil_step();
    end
    s_axil_bready = 1'b1;
    waited = 0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
      axil_step();
      waited++;
      axil_timeout("write after a waiting response", waited);
    end
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (s_axil_bvalid !== 1'b1)
      report_error("no response to the write that followed a waiting response");
    model_write(HOLE_VAR, 32'h22, 4'hF);

    // a waiting read response holds off the next read
    axil_step();
    s_axil_rready = 1'b0;
    s_axil_araddr = HOLE_VAR;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      axil_step();
      waited++;
      axil_timeout("read with a held response", waited);
    end
    axil_step();
    s_axil_araddr = ID;
    repeat (8) begin
      if (s_axil_arready === 1'b1)
        report_error("a read was accepted while the previous read response waited");
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== 32'h22)
        report_error($sformatf("held read response: rvalid %b rdata 0x%h, expected 0x22",
                               s_axil_rvalid, s_axil_rdata));
      axil_step();
    end
    s_axil_rready = 1'b1;
    axil_step();
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      axil_step();
      waited++;
      axil_timeout("read after a waiting response", waited);
    end
    axil_step();
    s_axil_arvalid = 1'b0;
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== reset_value[9])
      report_error($sformatf("read of ID after a held response returned 0x%h (rvalid %b)",
                             s_axil_rdata, s_axil_rvalid));
    check_model("after held responses");

    // frames: shadows, status, irq and counters
    // an odd height, and one below the minimum, must act as the case's height
    height_a = case_height[a] == 8 ? 32'h3 : case_cfg[a][1] | 32'h1;
    height_b = case_height[b] == 8 ? 32'h3 : case_cfg[b][1];
    program_case(a, height_a);
    check_register(FRAME_HEIGHT, height_a & 32'h7FE, 32'hFFFF_FFFF, "after writing an odd height");
    axil_write(CONTROL, ENABLE | IRQ_ENABLE);
    expect_frame(a, 0);
    send_frame(a, 0);
    poll_register(STATUS, BUSY, BUSY, "while the first frame runs");
    program_case(b, height_b);
    check_register(FRAME_COUNT, 0, 32'hFFFF_FFFF, "after the shadow writes");
    check_register(STATUS, BUSY, BUSY | FRAME_DONE, "after the shadow writes");
    expect_frame(b, 0);
    send_frame(b, 0);
    wait_frames(1);
    poll_register(FRAME_COUNT, 1, 32'hFFFF_FFFF, "after the first frame");
    check_frame_cycles(0, tuser_edges_pix[0], tuser_edges_prior[0]);
    check_register(STATUS, FRAME_DONE, FRAME_DONE, "after the first frame");
    check_irq(1'b1, "after the first frame with IRQ_ENABLE set");
    axil_write(STATUS, 32'h0);
    check_register(STATUS, FRAME_DONE, FRAME_DONE, "after writing zero");
    axil_write(STATUS, BUSY);
    check_register(STATUS, FRAME_DONE, FRAME_DONE, "after writing one to BUSY");
    axil_write(STATUS, FRAME_DONE);
    check_register(STATUS, 0, FRAME_DONE, "after writing one to FRAME_DONE");
    check_irq(1'b0, "after FRAME_DONE was cleared");
    if (frames_done != 1)
      report_error("the second frame ended before the status checks; they are not meaningful");
    check_register(STATUS, BUSY, BUSY, "during the second frame");
    copy_clear_mask = 4'h0;
    wait_frames(2);
    poll_register(FRAME_COUNT, 2, 32'hFFFF_FFFF, "after the second frame");
    check_frame_cycles(1, tuser_edges_pix[1], tuser_edges_prior[1]);
    check_register(STATUS, FRAME_DONE, BUSY | FRAME_DONE, "after the second frame");
    check_irq(1'b1, "after the second frame");
    axil_write(CONTROL, ENABLE);
    check_irq(1'b0, "with IRQ_ENABLE clear and FRAME_DONE set");
    axil_write(CONTROL, ENABLE | IRQ_ENABLE);
    check_irq(1'b1, "with IRQ_ENABLE set again");
    axil_write(STATUS, FRAME_DONE);
    check_irq(1'b0, "after FRAME_DONE was cleared");
    check_register(FRAME_HEIGHT, height_b & 32'h7FE, 32'hFFFF_FFFF, "at the end");

    // COPY_DONE outlives the FRAME_DONE clear, drives no irq, and clears
    // only under wstrb[1]; COPY_BUSY and the counts ignore writes
    check_register(COPY_STATUS, 32'h0000_0F00, 32'hFFFF_FFFF, "after FRAME_DONE was cleared");
    check_irq(1'b0, "with COPY_DONE set, FRAME_DONE clear and IRQ_ENABLE set");
    for (int k = 0; k < 4; k++)
      axil_read(STALL_CYCLES0 + 8'(4 * k), stalls[k]);
    foreach (copy_writes[i]) begin
      axil_write(COPY_STATUS, copy_writes[i], copy_strobes[i]);
      check_register(COPY_STATUS, {20'h0, copy_left[i], 8'h00}, 32'hFFFF_FFFF,
                     $sformatf("after writing 0x%h with wstrb %b", copy_writes[i], copy_strobes[i]));
    end
    for (int k = 0; k < 4; k++) begin
      axil_write(STALL_CYCLES0 + 8'(4 * k), ~stalls[k]);
      check_register(STALL_CYCLES0 + 8'(4 * k), stalls[k], 32'hFFFF_FFFF, "after a write");
    end
    finish_traffic();
  endtask

  // write without waiting for the response, for the held-response check
  task automatic axil_write_no_response(input logic [7:0] address, input logic [31:0] data);
    int waited;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
      axil_step();
      waited++;
      axil_timeout($sformatf("write to 0x%h", address), waited);
    end
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  // ends at the sample point before the first edge that sees rst_n high
  task automatic core_reset_pulse(int low_cycles, bit flush_prior);
    axil_step();
    rst_n = 1'b0;
    if (flush_prior)
      stream_flush[1] = 1;
    axil_steps(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_edges(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_GRACE)
      @(negedge clk);
  endtask

  task automatic check_kept_registers(int id, string when);
    check_register(CONTROL, ENABLE, 32'hFFFF_FFFF, when);
    check_register(FRAME_HEIGHT, case_cfg[id][1], 32'hFFFF_FFFF, when);
    check_register(DET_THRESHOLD, case_cfg[id][2], 32'hFFFF_FFFF, when);
    check_register(MEAS_NOISE, case_cfg[id][3], 32'hFFFF_FFFF, when);
    check_register(PROCESS_NOISE, case_cfg[id][4], 32'hFFFF_FFFF, when);
    check_register(HOLE_VAR, case_cfg[id][5], 32'hFFFF_FFFF, when);
  endtask

  task automatic run_core_reset();
    string first_name;
    string second_name;
    int a;
    int cut;
    int next;
    logic [31:0] copies;
    pick_cases(first_name, second_name);
    load_case(first_name, a);
    cut = 0;
    next = case_frames[a] > 1 ? 1 : 0;
    watchdog_limit = 120000 + frame_budget(case_height[a], 3);
    apply_resets();
    program_case(a);
    axil_write(CONTROL, ENABLE);

    // core reset in mid-frame, once the posterior has started
    expect_frame(a, cut);
    send_frame(a, cut);
    wait_beats(20);
    check_register(STATUS, BUSY, BUSY, "before the first core reset");
    axil_read(COPY_STATUS, copies);
    if (copies[3:0] == 4'h0)
      report_error("no copy read busy before the first core reset; its COPY_BUSY check is not meaningful");
    core_reset_pulse(12, 0);
    check_copies_cleared(copies & 32'h0000_0F00, "in the first cycle after the first core reset", 1);
    check_register(FRAME_COUNT, 0, 32'hFFFF_FFFF, "after the first core reset");
    check_register(STATUS, 0, BUSY, "after the first core reset");
    check_kept_registers(a, "after the first core reset");
    drop_expected_head();

    // the rest of the cut frame is dropped, the next frame is whole
    expect_frame(a, next);
    send_frame(a, next);
    copy_clear_mask = 4'hA;
    wait_frames(1);
    copy_clear_mask = 4'hF;
    poll_register(FRAME_COUNT, 1, 32'hFFFF_FFFF, "after the frame that followed the core reset");
    check_register(STATUS, FRAME_DONE, BUSY | FRAME_DONE, "before the second core reset");
    check_register(COPY_STATUS, 32'h0000_0500, 32'hFFFF_FFFF, "before the second core reset");

    // core reset after the prior tuser beat and before the pixel one
    @(negedge clk);
    push_stream(1, case_prior_base[a] + cut * block_frame_beats(a), 1, 0, 0);
    repeat (200)
      @(posedge clk);
    if (stream_idle(1))
      $display("the prior tuser beat was taken before the core reset");
    else
      $display("the prior tuser beat was still waiting at the core reset");
    check_register(STATUS, 0, BUSY, "with only the prior tuser beat presented");
    core_reset_pulse(12, 1);
    check_register(FRAME_COUNT, 0, 32'hFFFF_FFFF, "in the first cycle after the second core reset", 1);
    check_register(FRAME_CYCLES, 0, 32'hFFFF_FFFF, "after the second core reset");
    check_register(STATUS, FRAME_DONE, BUSY | FRAME_DONE, "after the second core reset");
    check_copies_cleared(32'h0000_0500, "after the second core reset");
    check_kept_registers(a, "after the second core reset");
    axil_write(COPY_STATUS, 32'h0000_0F00, 4'b0010);
    @(negedge clk);
    push_stream(1, case_prior_base[a] + cut * block_frame_beats(a) + 1, block_frame_beats(a) - 1, 0, 0);
    expect_frame(a, next);
    send_frame(a, next);
    wait_frames(2);
    poll_register(FRAME_COUNT, 1, 32'hFFFF_FFFF, "after the frame that followed the second core reset");
    finish_traffic();
  endtask

  // prior beats taken before the one-cycle core reset of the exchange run;
  // from about 1,480 on, entries and credits are crossing the links, and a
  // reset that reached the relays and the copies' links apart would leave
  // some of them behind
  localparam int EXCHANGE_CUT = 1600;

  task automatic run_exchange();
    int id;
    int other;
    int burst;
    load_case("exchange", id);
    load_case("strong_edge", other);
    load_case("crossing", burst);
    for (int j = 1; j < 6; j++)
      if (case_cfg[other][j] != case_cfg[id][j] || j > 1 && case_cfg[burst][j] != case_cfg[id][j])
        report_error("the exchange, strong_edge and crossing cases need the same registers, height aside for crossing");
    watchdog_limit = 60000 + frame_budget(case_height[id], 2) + frame_budget(case_height[other], 1)
                   + frame_budget(case_height[burst], 1);
    apply_resets();
    program_case(id);
    axil_write(CONTROL, ENABLE);

    // an entry kept across the reset would win its slot in the other frame
    expect_frame(id, 0);
    send_frame(id, 0);
    while (beats_taken[1] < EXCHANGE_CUT)
      @(posedge clk);
    core_reset_edges(1);
    drop_expected_head();
    check_copies_cleared(32'h0, "after the short core reset");
    expect_frame(other, 0);
    send_frame(other, 0);
    wait_frames(1);
    poll_register(FRAME_COUNT, 1, 32'hFFFF_FFFF, "after the frame that followed the short core reset");

    expect_frame(id, 0);
    send_frame(id, 0);
    wait_frames(2);
    poll_register(FRAME_COUNT, 2, 32'hFFFF_FFFF, "after the exchange frame");
    check_register(STATUS, FRAME_DONE, BUSY | FRAME_DONE, "after the exchange frame");
    check_frame_cycles(1, tuser_edges_pix[2], tuser_edges_prior[2]);

    // bursts of 12 entries across each boundary, all for one memory
    axil_write(FRAME_HEIGHT, case_cfg[burst][1]);
    expect_frame(burst, 0);
    send_frame(burst, 0);
    wait_frames(3);
    poll_register(FRAME_COUNT, 3, 32'hFFFF_FFFF, "after the crossing frame");
    finish_traffic();
  endtask

  task automatic run_axil_reset();
    string first_name;
    string second_name;
    int a;
    int f1;
    int f2;
    logic [31:0] got;
    logic [31:0] stalls [4];
    pick_cases(first_name, second_name);
    load_case(first_name, a);
    f1 = case_frames[a] > 1 ? 1 : 0;
    f2 = case_frames[a] > 2 ? 2 : 0;
    watchdog_limit = 120000 + frame_budget(case_height[a], 3);
    apply_resets();
    program_case(a);
    axil_write(CONTROL, ENABLE | IRQ_ENABLE);
    expect_frame(a, 0);
    send_frame(a, 0);
    copy_clear_mask = 4'h0;
    wait_frames(1);
    copy_clear_mask = 4'hF;
    poll_register(STATUS, FRAME_DONE, FRAME_DONE, "after the first frame");
    check_irq(1'b1, "after the first frame");

    // register reset in mid-frame, with the next frame queued behind
    expect_frame(a, f1);
    send_frame(a, f1);
    send_frame(a, f2);
    wait_beats(block_frame_beats(a) + ROW_BEATS * 3 / 2);
    check_register(STATUS, BUSY, BUSY, "before the register reset");

    // Every copy has started, and none can be done: a copy's last word may
    // enter the merge only once block row H/2 - 2 has been sent.
    check_register(COPY_STATUS, 32'h0000_0F0F, 32'hFFFF_FFFF, "before the register reset");
    for (int k = 0; k < 4; k++)
      axil_read(STALL_CYCLES0 + 8'(4 * k), stalls[k]);
    axil_step();
    axil_rst_n = 1'b0;
    axil_steps(12);
    axil_rst_n = 1'b1;
    check_register(COPY_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "in the first cycle after the register reset", 1);
    for (int k = 0; k < 4; k++) begin
      axil_read(STALL_CYCLES0 + 8'(4 * k), got);
      if (got < stalls[k])
        report_error($sformatf("STALL_CYCLES%0d reads %0d after the register reset, %0d before it",
                               k, got, stalls[k]));
    end
    check_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "after the register reset");
    for (int i = 1; i < 7; i++)
      check_register(8'(i * 4), reset_value[i], i == 1 ? FRAME_DONE : 32'hFFFF_FFFF,
                     "after the register reset");
    check_register(ID, reset_value[9], 32'hFFFF_FFFF, "after the register reset");
    check_irq(1'b0, "after the register reset");
    if (frames_done != 1)
      report_error("the frame in flight ended before the register checks; they are not meaningful");

    // the frame in flight completes, and no frame follows while ENABLE is clear
    wait_frames(2);
    poll_register(STATUS, FRAME_DONE, FRAME_DONE, "after the frame that ran through the register reset");
    poll_register(FRAME_COUNT, 2, 32'hFFFF_FFFF, "after the frame that ran through the register reset");
    check_irq(1'b0, "with IRQ_ENABLE cleared by the register reset");
    repeat (2000)
      @(posedge clk);
    check_register(STATUS, 0, BUSY, "with ENABLE clear");
    check_register(FRAME_COUNT, 2, 32'hFFFF_FFFF, "with ENABLE clear");

    // the waiting frame starts once the registers are written again
    program_case(a);
    expect_frame(a, f2);
    axil_write(CONTROL, ENABLE);
    wait_frames(3);
    poll_register(FRAME_COUNT, 3, 32'hFFFF_FFFF, "after the frame that waited for ENABLE");
    finish_traffic();
  endtask

  // posterior stalls at these beat counts
  int stall_at [6] = '{100, 400, 700, 1060, 1400, 1750};
  int stall_length [6] = '{320, 450, 301, 600, 380, 340};

  // hold the pixel stream back in mid-row of the first frame, past the
  // middle of the image, and see every copy count the stall
  task automatic starve_copies(int id);
    logic [31:0] start_count [4];
    logic [31:0] end_count [4];
    longint start_edge [4];
    longint end_edge [4];
    longint held;
    int row;
    row = 6 + case_height[id] / 2;
    watching = 1;
    wait (beats_taken[0] >= row * ROW_BEATS + ROW_BEATS / 2);
    stop_watching();
    @(negedge clk);
    hold_first_edge[0] = -1;
    stream_hold[0] = STARVE_CYCLES;
    for (int k = 0; k < 4; k++) begin
      axil_read(STALL_CYCLES0 + 8'(4 * k), start_count[k]);
      start_edge[k] = read_accept_edge;
    end
    watching = 1;
    wait (stream_hold[0] == 0);
    stop_watching();
    for (int k = 0; k < 4; k++) begin
      axil_read(STALL_CYCLES0 + 8'(4 * k), end_count[k]);
      end_edge[k] = read_accept_edge;
    end
    for (int k = 0; k < 4; k++) begin
      held = (end_edge[k] < hold_last_edge[0] ? end_edge[k] : hold_last_edge[0])
           - (start_edge[k] > hold_first_edge[0] ? start_edge[k] : hold_first_edge[0]);
      $display("copy %0d: STALL_CYCLES grew by %0d while the pixel stream was held %0d cycles (row %0d)",
               k, end_count[k] - start_count[k], held, row);
      if (longint'(end_count[k] - start_count[k]) < held - longint'(STARVE_ISSUE_LIMIT + STALL_LATENCY))
        report_error($sformatf("STALL_CYCLES%0d grew by %0d while the pixel stream was held %0d cycles, expected at least %0d",
                               k, end_count[k] - start_count[k], held, held - (STARVE_ISSUE_LIMIT + STALL_LATENCY)));
    end
  endtask

  task automatic run_backpressure();
    string first_name;
    string second_name;
    int id;
    pick_cases(first_name, second_name);
    load_case(first_name, id);
    watchdog_limit = 100000 + frame_budget(case_height[id], 4);
    apply_resets();
    program_case(id);
    axil_write(CONTROL, ENABLE);
    post_random_percent = 25;

    // priors start late in the first frame and pixels in the second
    expect_frame(id, 0);
    send_frame(id, 0, 0, 700, 30);
    expect_frame(id, case_frames[id] - 1);
    send_frame(id, case_frames[id] - 1, 700, 0, 30);
    fork
      foreach (stall_at[i])
        if (stall_at[i] < 2 * block_frame_beats(id)) begin
          while (post_beats_total < stall_at[i])
            @(posedge clk);
          @(negedge clk);
          post_stall_left = stall_length[i];
        end
      begin
        starve_copies(id);
        wait_frames(2);
      end
    join
    post_random_percent = 0;
    poll_register(FRAME_COUNT, 2, 32'hFFFF_FFFF, "after the frames under backpressure");
    finish_traffic();
  endtask

  // scan shift
  localparam int SHIFT_CYCLES = 2000;

  // Fill the chains with random bits before the measured cycles. The longest
  // chain, through a copy, holds 2,586 flops.
  localparam int SHIFT_FILL_CYCLES = 2600;

  // A power stimulus, not a test. The chains exist only in the routed
  // netlists, so at RTL nothing of the design's is checked here. Shifting
  // scrambles every register of a netlist, so the port checks stop before
  // test_mode rises and stay off to the end.
  task automatic run_shift();
    apply_resets();
    repeat (CORE_GRACE)
      @(negedge clk);
    ports_judged = 0;
    outputs_known = 0;
    test_mode = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    $display("FIGURE shift_start_ns %0d", $time);

    // fresh bits on every chain each cycle
    for (int i = 0; i < SHIFT_FILL_CYCLES + SHIFT_CYCLES; i++) begin
      if (i == SHIFT_FILL_CYCLES)
        $display("FIGURE shift_full_ns %0d", $time);
      scan_in = {16'(next_random(0)), 16'(next_random(1))};
      @(negedge clk);
    end
    $display("FIGURE shift_end_ns %0d", $time);
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (4)
      @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        for (int s = 0; s < 3; s++)
          random_state[s] = random_state[s] ^ (32'(seed) * 32'h9E37_79B9);
    end
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    $display("test %s, clk period %0d ps", test_name, period_ps);
    case (test_name)
      "workload": run_workload();
      "regs": run_regs();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "backpressure": run_backpressure();
      "exchange": run_exchange();
      "shift": run_shift();
      "occlusion", "scatter_word", "downward", "edges", "strong_edge", "vinteger":
        run_case(test_name);
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
