`timescale 1ns/1ps

module brechin_mqc_wrap_tb;
  import mqc_reference_pkg::*;

  localparam real REG_PERIOD = 20.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int EPOCH_SPAN = 512;
  localparam int PAIRS = 256;
  localparam int SOURCE_TRIES = 400;
  localparam int STALL_LIMIT = 3000;

  logic clk;
  logic rst_n;
  logic pix_valid;
  wire pix_ready;
  logic [47:0] pix_data;
  wire out_valid;
  logic out_ready;
  wire [31:0] out_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [4:0] scan_in;
  wire [4:0] scan_out;

  brechin_mqc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real clk_period;
  int failures;
  bit armed;
  longint cycle;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // clocks
  initial begin
    clk = 0;
    #2.0;
    forever #(clk_period / 2.0) clk = !clk;
  end

  initial begin
    reg_clk = 0;
    #5.3;
    forever #(REG_PERIOD / 2.0) reg_clk = !reg_clk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  initial begin
    #(1.0e6);
    fail("watchdog: still running after 1 ms");
    $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  // contexts and bits of one mask, in raster order
  class mask_plane;
    int contexts [];
    bit value [];

    function new(text_region r, int mask);
      contexts = new[r.pixels()];
      value = new[r.pixels()];
      for (int y = 0; y < r.height; y++)
        for (int x = 0; x < r.width; x++) begin
          int cx;
          cx = 0;
          for (int k = 0; k < 10; k++) begin
            int nx;
            int ny;
            nx = x + TEMPLATE_X[k];
            ny = y + TEMPLATE_Y[k];
            if (nx >= 0 && nx < r.width && ny >= 0 && int'(r.index[ny * r.width + nx]) == mask)
              cx |= 1 << k;
          end
          contexts[y * r.width + x] = cx;
          value[y * r.width + x] = int'(r.index[y * r.width + x]) == mask;
        end
    endfunction
  endclass

  // one engine's region r and its repeat in region r + 512 of the same engine
  class wrap_plan;
    int mask;
    int first_target;
    text_region source;
    mask_plane plane;
    mq_state_model left;
    bit target [1024];
    int stamped [4];
    int changed [4];
    int visible [4];
    int source_region;
    int source_epoch;
    int check_region;
    int check_epoch;
    bit checked;

    function new(int mask, int first_target);
      this.mask = mask;
      this.first_target = first_target;
      source_region = -1;
      check_region = -1;
      checked = 0;
    endfunction
  endclass

  string class_name [4] = '{"bank 0 even", "bank 0 odd", "bank 1 even", "bank 1 odd"};

  function automatic int word_class(int cx);
    return 2 * (cx >> 9) + (cx & 1);
  endfunction

  // model state
  stimulus source;
  mq_encoder encoder;
  stream_list expected [1:8];
  int expected_position [1:8];
  int region_sequence;
  int epoch [1:8];
  wrap_plan plans [$];
  string region_role [int];
  bit region_differs [int];
  bit [47:0] beat_queue [$];
  longint last_transfer;
  longint chunks_taken;
  longint words_taken;

  function automatic bit same_bytes(coded_stream a, coded_stream b);
    if (a.data.size() != b.data.size())
      return 0;
    foreach (a.data[i])
      if (a.data[i] != b.data[i])
        return 0;
    return 1;
  endfunction

  // the states that another region left behind in the listed contexts, taken as current
  function automatic coded_stream code_carried(mask_plane plane, mq_state_model left, int carried [$]);
    mq_encoder coder;
    coded_stream result;
    coder = new;
    coder.initenc();
    foreach (carried[i]) begin
      coder.state_index[carried[i]] = left.state_index[carried[i]];
      coder.mps[carried[i]] = left.mps[carried[i]];
    end
    foreach (plane.contexts[i])
      coder.encode(plane.contexts[i], plane.value[i]);
    coder.flush();
    result = new;
    result.data = coder.stream;
    return result;
  endfunction

  function automatic void stamp(text_region r, int mask, int x, int y, int cx);
    for (int k = 0; k < 10; k++)
      r.index[(y + TEMPLATE_Y[k]) * r.width + x + TEMPLATE_X[k]] = cx[k] ? byte'(mask) : 0;
  endfunction

  // Random mask plane with the four words of the region's own re-initialization pair stamped in.
  // A candidate is kept only when every stamped word ends changed, when each stamped word alone and
  // some word of every class, carried into an exact repeat of the region, changes the coded bytes.
  function automatic wrap_plan build_source(int mask, int region_epoch, int first_target);
    wrap_plan plan;
    mq_encoder reference;
    int pair;
    int low;
    int none [$];
    int single [$];
    reference = new;
    pair = region_epoch % PAIRS;
    for (int attempt = 0; attempt < SOURCE_TRIES; attempt++) begin
      text_region r;
      int width;
      int height;
      int density;
      coded_stream plain;
      bit accepted;
      plan = new(mask, first_target);
      width = source.pick(11, 24);
      height = source.pick(6, 7);
      density = source.pick(25, 50);
      r = new(width, height, mask + 1);
      source.make_palette(r);
      foreach (r.index[i])
        r.index[i] = source.chance(density) ? byte'(mask) : 0;
      low = 2 * pair < first_target ? 2 * source.pick(first_target, PAIRS - 1) : 2 * pair;
      plan.stamped[0] = low;
      plan.stamped[1] = low + 1;
      plan.stamped[2] = 512 + 2 * pair;
      plan.stamped[3] = 512 + 2 * pair + 1;
      stamp(r, mask, 2, 2, plan.stamped[0]);
      stamp(r, mask, width / 2 + 2, 2, plan.stamped[1]);
      stamp(r, mask, 2, 5, plan.stamped[2]);
      stamp(r, mask, width / 2 + 2, 5, plan.stamped[3]);
      source.paint(r);
      r.map_pixels();
      plan.source = r;
      plan.plane = new(r, mask);

      plan.left = new;
      plan.left.start();
      foreach (plan.plane.contexts[i])
        void'(plan.left.code(plan.plane.contexts[i], plan.plane.value[i]));

      plain = code_carried(plan.plane, plan.left, none);
      if (!same_bytes(plain, r.code_mask(reference, mask))) begin
        fail($sformatf("mask %0d: the bench's own context walk disagrees with the reference encoder", mask));
        return plan;
      end

      // the filler regions use the contexts below first_target, so those are no target
      accepted = 1;
      for (int cx = first_target; cx < 1024; cx++)
        if (plan.left.state_index[cx] != 0 || plan.left.mps[cx] != 0) begin
          bit shows;
          int group;
          group = word_class(cx);
          plan.target[cx] = 1;
          plan.changed[group]++;
          single = '{cx};
          shows = !same_bytes(plain, code_carried(plan.plane, plan.left, single));
          if (shows)
            plan.visible[group]++;
          foreach (plan.stamped[k])
            if (plan.stamped[k] == cx && !shows)
              accepted = 0;
        end
      foreach (plan.stamped[k])
        if (!plan.target[plan.stamped[k]])
          accepted = 0;
      foreach (plan.visible[k])
        if (plan.visible[k] == 0)
          accepted = 0;
      if (accepted)
        return plan;
    end
    fail($sformatf("mask %0d: no source region in %0d tries changes its own pair in both banks with every class visible",
                   mask, SOURCE_TRIES));
    plan.source = null;
    return plan;
  endfunction

  // every region is coded from initial states, and no window between a plan's two regions may use
  // a word that the plan's source changed
  function automatic void queue_region(text_region r, wrap_plan checked_plan);
    int total;
    r.map_pixels();
    total = r.pixels();
    beat_queue.push_back({16'h0, 4'(r.colors), 16'(r.height), 12'(r.width)});
    for (int k = 0; k < (r.colors + 1) / 2; k++)
      beat_queue.push_back({2 * k + 1 < r.colors ? r.palette[2 * k + 1] : 24'h0, r.palette[2 * k]});
    for (int i = 0; i < total; i += 2)
      beat_queue.push_back({i + 1 < total ? r.pixel[i + 1] : 24'h0, r.pixel[i]});

    for (int m = 1; m < r.colors; m++) begin
      coded_stream stream;
      stream_list list;
      mask_plane plane;
      stream = r.code_mask(encoder, m);
      stream.region = region_sequence;
      list = expected[m];
      list.add(stream);
      epoch[m]++;
      plane = new(r, m);
      foreach (plans[k])
        if (plans[k].mask == m && plans[k].source_region >= 0 && !plans[k].checked && plans[k] != checked_plan)
          foreach (plane.contexts[i])
            if (plans[k].target[plane.contexts[i]]) begin
              fail($sformatf("mask %0d: region %0d uses context %0d, which the source region %0d changed, before the check",
                             m, region_sequence, plane.contexts[i], plans[k].source_region));
              break;
            end
    end
    region_sequence++;
  endfunction

  function automatic void queue_filler(int colors);
    text_region r;
    r = new(1, 1, colors);
    source.make_palette(r);
    r.index[0] = 0;
    source.paint(r);
    queue_region(r, null);
  endfunction

  function automatic wrap_plan queue_source(int mask, int first_target);
    wrap_plan plan;
    plan = build_source(mask, epoch[mask] + 1, first_target);
    plans.push_back(plan);
    if (plan.source == null)
      return plan;
    queue_region(plan.source, null);
    plan.source_region = region_sequence - 1;
    plan.source_epoch = epoch[mask];
    region_role[plan.source_region] = $sformatf("source of mask %0d at epoch %0d", mask, plan.source_epoch);
    $display("wrap: mask %0d source region %0d (%0dx%0d) at epoch %0d, own pair %0d, changed words %0d/%0d/%0d/%0d (%s, %s, %s, %s), visible alone %0d/%0d/%0d/%0d",
             mask, plan.source_region, plan.source.width, plan.source.height, plan.source_epoch,
             plan.source_epoch % PAIRS, plan.changed[0], plan.changed[1], plan.changed[2], plan.changed[3],
             class_name[0], class_name[1], class_name[2], class_name[3],
             plan.visible[0], plan.visible[1], plan.visible[2], plan.visible[3]);
    return plan;
  endfunction

  // an exact repeat of the source under another palette
  function automatic void queue_check(wrap_plan plan);
    text_region r;
    mask_plane plane;
    int mask;
    mask = plan.mask;
    if (plan.source == null)
      return;
    if (epoch[mask] + 1 != plan.source_epoch + EPOCH_SPAN)
      fail($sformatf("mask %0d: check region would code at epoch %0d, source was at %0d", mask, epoch[mask] + 1,
                     plan.source_epoch));
    r = new(plan.source.width, plan.source.height, mask + 1);
    source.make_palette(r);
    foreach (r.index[i])
      r.index[i] = plan.source.index[i];
    source.paint(r);
    plane = new(r, mask);
    for (int cx = plan.first_target; cx < 1024; cx++)
      if (plan.target[cx]) begin
        bit used;
        used = 0;
        foreach (plane.contexts[i])
          used |= plane.contexts[i] == cx;
        if (!used)
          fail($sformatf("mask %0d: check region does not use context %0d", mask, cx));
      end
    queue_region(r, plan);
    plan.check_region = region_sequence - 1;
    plan.check_epoch = epoch[mask];
    plan.checked = 1;
    region_role[plan.check_region] = $sformatf("check of mask %0d at epoch %0d, repeats region %0d of epoch %0d",
                                               mask, plan.check_epoch, plan.source_region, plan.source_epoch);
    if (plan.check_epoch != plan.source_epoch + EPOCH_SPAN)
      fail($sformatf("mask %0d: check region coded at epoch %0d, expected %0d", mask, plan.check_epoch,
                     plan.source_epoch + EPOCH_SPAN));
  endfunction

  // Each engine's source comes in its own palette size, highest mask first, and is followed by
  // mask + 1 fillers of that size. Lower masks then stay further from their checks, so that every
  // check falls on its exact epoch in the second half. One-color regions advance no epoch.
  function automatic void plan_run(int opening_fillers);
    wrap_plan sources [1:8];
    wrap_plan busy;
    repeat (opening_fillers)
      queue_filler(9);
    queue_filler(1);
    for (int mask = 8; mask >= 1; mask--) begin
      sources[mask] = queue_source(mask, 1);
      queue_filler(1);
      repeat (mask + 1)
        queue_filler(mask + 1);
    end

    for (int mask = 8; mask >= 1; mask--) begin
      int fillers;
      fillers = 0;
      while (sources[mask].source != null && epoch[mask] + 1 < sources[mask].source_epoch + EPOCH_SPAN) begin
        queue_filler(mask + 1);
        fillers++;
        if (fillers % 128 == 0)
          queue_filler(1);
      end
      queue_check(sources[mask]);
      for (int lower = 1; lower < mask; lower++)
        if (sources[lower].source != null && epoch[lower] + 1 > sources[lower].source_epoch + EPOCH_SPAN)
          fail($sformatf("mask %0d: passed its check epoch while mask %0d was checked", lower, mask));
    end

    // Every window of these one-row fillers is the LPS of its context (0 to 3), so port B of bank 0
    // carries a write-back in each of their cycles and at the start of the next region.
    busy = queue_source(1, 4);
    while (busy.source != null && epoch[1] + 1 < busy.source_epoch + EPOCH_SPAN)
      queue_region(source.lps_region(source.pick(5, 8), 1, 0), null);
    queue_check(busy);
  endfunction

  // pixel input
  always @(posedge clk) begin
    if (armed && rst_n && pix_valid && pix_ready) begin
      void'(beat_queue.pop_front());
      last_transfer = cycle;
    end
    if (armed && beat_queue.size() != 0) begin
      pix_valid <= 1;
      pix_data <= beat_queue[0];
    end else begin
      pix_valid <= 0;
      pix_data <= 0;
    end
  end

  // output chunks
  int chunk_words_left;
  int chunk_word_index;
  int chunk_count;
  int chunk_mask;
  int chunk_offset;
  bit chunk_matched;
  coded_stream chunk_stream;

  function automatic string role_of(int region);
    if (region_role.exists(region))
      return $sformatf(" (%s)", region_role[region]);
    return "";
  endfunction

  function automatic void mismatch(int region, string message);
    region_differs[region] = 1;
    fail(message);
  endfunction

  function automatic void take_word(logic [31:0] word);
    words_taken++;
    if (chunk_words_left == 0) begin
      int mask;
      int count;
      int number;
      int remaining;
      bit last;
      mask = int'(word[31:28]);
      last = word[27];
      count = int'(word[26:22]);
      number = int'(word[15:0]);
      chunks_taken++;
      chunk_matched = 0;
      chunk_mask = mask;
      chunk_count = count;
      chunk_word_index = 0;
      if (mask < 1 || mask > 8 || count < 1 || count > CHUNK_BYTES || word[21:16] != 0) begin
        fail($sformatf("chunk header 0x%08h: mask %0d, byte count %0d, reserved 0x%0h out of range",
                       word, mask, count, word[21:16]));
        chunk_words_left = (count >= 1 && count <= CHUNK_BYTES) ? (count + 3) / 4 : 1;
        return;
      end
      chunk_words_left = (count + 3) / 4;
      if (expected[mask].items.size() == 0) begin
        fail($sformatf("unexpected chunk 0x%08h of mask %0d, region %0d", word, mask, number));
        return;
      end
      chunk_stream = expected[mask].items[0];
      if (number != (chunk_stream.region & 'hFFFF)) begin
        int ahead;
        stream_list list;
        mismatch(chunk_stream.region,
                 $sformatf("chunk 0x%08h of mask %0d: region %0d, expected region %0d%s", word, mask, number,
                           chunk_stream.region, role_of(chunk_stream.region)));
        ahead = -1;
        foreach (expected[mask].items[i])
          if (ahead < 0 && number == (expected[mask].items[i].region & 'hFFFF))
            ahead = i;
        if (ahead < 0)
          return;
        list = expected[mask];
        repeat (ahead)
          void'(list.items.pop_front());
        expected_position[mask] = 0;
        chunk_stream = list.items[0];
      end
      chunk_offset = expected_position[mask];
      remaining = chunk_stream.data.size() - chunk_offset;

      // a stream of the wrong length is followed to its last chunk, so later streams are still checked
      if (count != (remaining > CHUNK_BYTES ? CHUNK_BYTES : remaining) || last != (remaining <= CHUNK_BYTES)) begin
        stream_list list;
        mismatch(chunk_stream.region,
                 $sformatf("chunk 0x%08h of mask %0d region %0d%s at byte %0d: count %0d last %0d, expected count %0d last %0d",
                           word, mask, number, role_of(chunk_stream.region), chunk_offset, count, last,
                           remaining > CHUNK_BYTES ? CHUNK_BYTES : remaining, remaining <= CHUNK_BYTES));
        list = expected[mask];
        expected_position[mask] += count;
        if (last) begin
          void'(list.items.pop_front());
          expected_position[mask] = 0;
        end
        return;
      end
      chunk_matched = 1;
    end else begin
      chunk_words_left--;
      if (chunk_matched) begin
        logic [31:0] want;
        for (int k = 0; k < 4; k++) begin
          int position;
          position = chunk_word_index * 4 + k;
          want[31 - 8 * k -: 8] = position < chunk_count ? chunk_stream.data[chunk_offset + position] : 8'h00;
        end
        if (word != want)
          mismatch(chunk_stream.region,
                   $sformatf("mask %0d region %0d%s: data word %0d of the chunk at byte %0d is 0x%08h, expected 0x%08h",
                             chunk_mask, chunk_stream.region, role_of(chunk_stream.region), chunk_word_index,
                             chunk_offset, word, want));
        chunk_word_index++;
        if (chunk_words_left == 0) begin
          expected_position[chunk_mask] += chunk_count;
          if (expected_position[chunk_mask] >= chunk_stream.data.size()) begin
            stream_list list;
            list = expected[chunk_mask];
            void'(list.items.pop_front());
            expected_position[chunk_mask] = 0;
          end
        end
      end
    end
  endfunction

  always @(posedge clk)
    if (armed && rst_n && out_valid && out_ready) begin
      take_word(out_data);
      last_transfer = cycle;
    end

  function automatic bit drained();
    for (int m = 1; m <= 8; m++)
      if (expected[m].items.size() != 0)
        return 0;
    return beat_queue.size() == 0 && chunk_words_left == 0;
  endfunction

  // a flip-flop with an asynchronous reset acts on the falling edge of its reset only, so both
  // resets are released while the clocks run before the power-up reset, with assertions off
  task automatic power_up();
    $assertoff;
    rst_n = 1;
    reg_rst_n = 1;
    fork
      repeat (3)
        @(posedge clk);
      repeat (3)
        @(posedge reg_clk);
    join
    #1.0;
    rst_n = 0;
    reg_rst_n = 0;
    $asserton;
    #(RESET_LENGTH);
    rst_n = 1;
    reg_rst_n = 1;
    armed = 1;
  endtask

  initial begin
    int unsigned seed;
    longint start_cycle;
    failures = 0;
    armed = 0;
    rst_n = 1;
    reg_rst_n = 1;
    pix_valid = 0;
    pix_data = 0;
    out_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    chunk_words_left = 0;
    chunk_matched = 0;
    chunks_taken = 0;
    words_taken = 0;
    region_sequence = 0;
    encoder = new;
    for (int m = 1; m <= 8; m++) begin
      expected[m] = new;
      expected_position[m] = 0;
      epoch[m] = 0;
    end

    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(32'h510E527F ^ (seed * 32'h9B05688C));
    $display("brechin_mqc_wrap_tb: seed %0d, clk period %0.3f ns", seed, clk_period);

    plan_run(1 + int'(seed % 5));
    foreach (plans[k])
      if (plans[k].source == null || !plans[k].checked)
        fail($sformatf("mask %0d: no source and check pair was planned", plans[k].mask));
    if (plans.size() != 9)
      fail($sformatf("%0d source and check pairs planned, expected 9", plans.size()));
    $display("wrap: %0d regions planned, %0d input beats", region_sequence, beat_queue.size());

    power_up();
    start_cycle = cycle;
    last_transfer = cycle;
    while (!drained() && cycle - last_transfer < STALL_LIMIT)
      @(posedge clk);
    if (!drained()) begin
      for (int m = 1; m <= 8; m++)
        if (expected[m].items.size() != 0)
          mismatch(expected[m].items[0].region,
                   $sformatf("mask %0d: %0d streams missing, first is region %0d%s with %0d of %0d bytes received",
                             m, expected[m].items.size(), expected[m].items[0].region,
                             role_of(expected[m].items[0].region), expected_position[m],
                             expected[m].items[0].data.size()));
      if (beat_queue.size() != 0)
        fail($sformatf("%0d input beats never taken", beat_queue.size()));
      fail($sformatf("no transfer at either port for %0d cycles", STALL_LIMIT));
    end
    repeat (200)
      @(posedge clk);

    // one verdict for each check region, past the cap on printed failures
    foreach (plans[k])
      if (plans[k].checked && region_differs.exists(plans[k].check_region)) begin
        failures++;
        $display("BENCH FAIL: mask %0d: check region %0d at epoch %0d differs from its coding from initial states; region %0d at epoch %0d coded the same plane",
                 plans[k].mask, plans[k].check_region, plans[k].check_epoch, plans[k].source_region, plans[k].source_epoch);
      end
    $display("wrap: %0d chunks, %0d words in %0d cycles", chunks_taken, words_taken, cycle - start_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
