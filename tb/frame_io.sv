// ADC and reference sources, host receiver and the comparison of every output frame
`timescale 1ns/1ps

module frame_io (
  input  logic       rst_n,
  input  logic       adc_bclk,
  input  logic       host_bclk,
  input  logic [3:0] host_sd,
  input  int         frame,
  input  int         bit_index,
  output logic [3:0] adc_sd,
  output logic       ref_sd
);

  import bench_pkg::*;

  localparam int MAX_FRAMES      = 700;
  localparam int MAX_CASE_FRAMES = 512;
  localparam int MAX_WRITES      = 32;
  localparam int WORDS_IN        = 40;
  localparam int CHANNELS        = 32;
  localparam int CURRENT_WORD    = 32;
  localparam int FLAG_WORD       = 33;

  // case files
  int case_frames = 0;
  int case_checked = 0;
  int case_writes = 0;
  logic [31:0] meta_words [3];
  logic [23:0] stim_words [MAX_CASE_FRAMES * WORDS_IN];
  logic [23:0] expect_words [MAX_CASE_FRAMES * CHANNELS];
  logic [31:0] reg_words [2 * MAX_WRITES];

  // What each bench frame carries: a case frame, or the bench's own pattern
  // (or zeros) where stim_index is negative. Output frames are checked as
  // check_kind says.
  int     stim_index [MAX_FRAMES];
  check_t check_kind [MAX_FRAMES];
  int     check_index [MAX_FRAMES];
  bit     pattern_on = 0;

  logic [23:0] sent [MAX_FRAMES * WORDS_IN];
  logic [23:0] seen [MAX_FRAMES * CHANNELS];
  bit          received [MAX_FRAMES];
  bit          judged [MAX_FRAMES];
  int          bad_frames = 0;

  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      stim_index[f] = -1;
      check_kind[f] = CHECK_NONE;
      check_index[f] = 0;
    end
  end

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_case(string folder);
    string names[4];
    names = '{"meta.hex", "regs.hex", "stim.hex", "expect.hex"};
    foreach (names[n])
      if (!file_exists({folder, "/", names[n]})) begin
        fail($sformatf("case file %s/%s is missing", folder, names[n]));
        return 0;
      end
    $readmemh({folder, "/meta.hex"}, meta_words);
    case_frames = meta_words[0];
    case_checked = meta_words[1];
    case_writes = meta_words[2];
    if (case_frames < 1 || case_frames > MAX_CASE_FRAMES || case_checked > case_frames
        || case_writes > MAX_WRITES) begin
      fail($sformatf("case %s: sizes %0d, %0d, %0d are outside the bench's limits",
                     folder, case_frames, case_checked, case_writes));
      return 0;
    end
    $readmemh({folder, "/regs.hex"}, reg_words);
    $readmemh({folder, "/stim.hex"}, stim_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    note($sformatf("case %s: %0d frames in, %0d checked, %0d register writes",
                   folder, case_frames, case_checked, case_writes));
    return 1;
  endfunction

  // Case frame k goes in at bench frame base+k and its output frame k is
  // checked there, for k below `checked`.
  function automatic void start_case(int base, int checked);
    for (int f = base; f < MAX_FRAMES; f++) begin
      stim_index[f] = (f - base < case_frames) ? f - base : -1;
      if (f - base < checked) begin
        check_kind[f] = CHECK_MODEL;
        check_index[f] = f - base;
      end else begin
        check_kind[f] = CHECK_NONE;
      end
    end
  endfunction

  function automatic void set_checks(int first, int last, check_t kind);
    for (int f = first; f <= last && f < MAX_FRAMES; f++)
      if (f >= 0)
        check_kind[f] = kind;
  endfunction

  function automatic void stop_stimulus(int first);
    for (int f = first; f < MAX_FRAMES; f++)
      if (f >= 0)
        stim_index[f] = -1;
  endfunction

  // Pattern traffic for the runs without a case: no stimulation current, the
  // flag bit clear and the other flag bits and slots 2 to 7 busy, so nothing
  // is blanked or regressed and every sample passes through.
  function automatic logic [23:0] pattern_word(int f, int k);
    logic [31:0] hash;
    logic [23:0] word;
    hash = (f * WORDS_IN + k + 1) * 32'h9E3779B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EBCA77;
    hash = hash ^ (hash >> 13);
    word = hash[23:0];
    if (k == CURRENT_WORD)
      word = 24'h000000;
    else if (k == FLAG_WORD)
      word[0] = 1'b0;
    else if (k < CHANNELS && (word == 24'h7FFFFF || word == 24'h800000))
      word[0] = ~word[0];
    return word;
  endfunction

  function automatic logic [23:0] word_for(int f, int k);
    if (stim_index[f] >= 0)
      return stim_words[stim_index[f] * WORDS_IN + k];
    if (pattern_on)
      return pattern_word(f, k);
    return 24'h000000;
  endfunction

  function automatic bit good_sample(int f, int c);
    logic [23:0] word;
    word = sent[f * WORDS_IN + c];
    return word != 24'h7FFFFF && word != 24'h800000 && sent[f * WORDS_IN + FLAG_WORD][0] == 1'b0;
  endfunction

  // ADC and reference ports. Data is valid only from 12.5 to 13.5 cycles
  // after the rising bit clock edge and is inverted for the rest of the bit,
  // so a receiver that samples on any clk edge but the 13th gets wrong data.
  logic [4:0]  bits_now;
  logic [15:0] noise = 16'hACE1;

  always begin
    @(posedge adc_bclk);
    if (rst_n) begin
      #(cycles(0.5));
      if (frame >= 0 && frame < MAX_FRAMES && bit_index < FRAME_DONE_BIT) begin
        if (bit_index == 0)
          for (int k = 0; k < WORDS_IN; k++)
            sent[frame * WORDS_IN + k] = word_for(frame, k);
        for (int p = 0; p < 4; p++)
          bits_now[p] = sent[frame * WORDS_IN + 8 * p + bit_index / 24][23 - bit_index % 24];
        bits_now[4] = sent[frame * WORDS_IN + CURRENT_WORD + bit_index / 24][23 - bit_index % 24];
      end else begin
        noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        bits_now = noise[4:0];
      end
      {ref_sd, adc_sd} = ~bits_now;
      #(cycles(12.0));
      {ref_sd, adc_sd} = bits_now;
      #(cycles(1.0));
      {ref_sd, adc_sd} = ~bits_now;
    end
  end

  initial begin
    adc_sd = 4'b0000;
    ref_sd = 1'b0;
  end

  // host receiver, sampling at the falling bit clock edge
  logic [23:0] shift_word [4];

  // From the first bit clock edge after a soft reset or BIST start takes
  // effect, host_sd carries zeros. The frame checks take over at the next
  // frame.
  realtime quiet_from = 0.0;
  realtime quiet_until = 0.0;
  realtime launch_time = 0.0;

  function automatic void expect_quiet(realtime first, realtime last);
    quiet_from = first;
    quiet_until = last;
  endfunction

  always @(posedge host_bclk)
    launch_time = $realtime;

  always @(negedge host_bclk) begin
    if (rst_n && launch_time > quiet_from && launch_time < quiet_until && host_sd !== 4'b0000)
      fail($sformatf("host_sd is %b in bit %0d of frame %0d, after the datapath was stopped", host_sd,
                     bit_index, frame));
    if (rst_n && frame >= 0 && frame < MAX_FRAMES && bit_index < FRAME_DONE_BIT) begin
      for (int p = 0; p < 4; p++) begin
        shift_word[p] = {shift_word[p][22:0], host_sd[p]};
        if (bit_index % 24 == 23)
          seen[frame * CHANNELS + 8 * p + bit_index / 24] = shift_word[p];
      end
      if (bit_index == FRAME_DONE_BIT - 1) begin
        received[frame] = 1;
        judge(frame);
      end
    end
  end

  function automatic void judge(int f);
    logic [23:0] expected;
    logic [23:0] got;
    int wrong;
    int n;
    string first;
    wrong = 0;
    first = "";
    for (int c = 0; c < channel_count; c++) begin
      got = seen[f * CHANNELS + c];
      expected = got;
      case (check_kind[f])
        CHECK_ZERO:
          expected = 24'h000000;
        CHECK_MODEL:
          expected = expect_words[check_index[f] * CHANNELS + c];
        CHECK_THROUGH: begin
          n = f - LATENCY;
          if (n >= 0 && good_sample(n, c))
            expected = sent[n * WORDS_IN + c];
        end
        default: ;
      endcase
      if (got !== expected) begin
        if (wrong == 0)
          first = $sformatf("channel %0d is %06h, expected %06h", c, got, expected);
        wrong++;
      end
    end
    if (check_kind[f] != CHECK_NONE)
      judged[f] = 1;
    // only the first wrong frames are reported, so that other faults still show
    if (wrong > 0) begin
      bad_frames++;
      if (bad_frames > 10)
        errors++;
      else
        fail($sformatf("output frame %0d (%s %0d): %0d channels wrong, first %s", f, check_kind[f].name(),
                     check_index[f], wrong, first));
    end
  endfunction

  // every frame that was to be checked has been received
  function automatic void check_received(int first, int last);
    for (int f = first; f <= last && f < MAX_FRAMES; f++)
      if (check_kind[f] != CHECK_NONE && !judged[f])
        fail($sformatf("output frame %0d was to be checked but was not received whole", f));
  endfunction

  // No channel is regressed in the first 16 frames taken in after any reset,
  // so their good samples come out unchanged. The lag is the one delay at
  // which every good sample of these frames comes out again.
  function automatic int measure_lag(int c, int first, int last);
    int found;
    int matched;
    bit fits;
    found = -1;
    for (int lag = 1; lag <= lag_limit; lag++) begin
      matched = 0;
      fits = 1;
      for (int n = first; n <= last; n++) begin
        if (n + lag >= MAX_FRAMES || !received[n + lag]) begin
          fits = 0;
          break;
        end
        if (good_sample(n, c)) begin
          if (seen[(n + lag) * CHANNELS + c] !== sent[n * WORDS_IN + c]) begin
            fits = 0;
            break;
          end
          matched++;
        end
      end
      if (fits && matched >= 4) begin
        if (found >= 0)
          return -2;
        found = lag;
      end
    end
    return found;
  endfunction

endmodule
