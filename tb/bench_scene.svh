  // STATIC SCENE
  // Every Doppler step is 0, so each phase stays at its reset value of 0 and a sample depends only on its number.
  // Every target has a gain, so a phase that a reset left standing shows in the samples.
  localparam int SCENE_CODE_LENGTH = 24;
  localparam int SCENE_CODE_WORDS = 4;              // 32 code phases written per code memory
  localparam int SCENE_BEAMS = 3;

  int scene_delay [TARGETS];
  int scene_gain [TARGETS];                         // 12-bit table gain
  int scene_beam [TARGETS];
  int scene_amplitude [SCENE_BEAMS];
  int scene_phase [SCENE_BEAMS];
  int quarter_sine [256];

  function automatic void scene_define();
    for (int target = 0; target < TARGETS; target++) begin
      scene_delay[target] = target % 5;
      scene_gain[target] = 200 + (target * 97) % 900;
      scene_beam[target] = target % SCENE_BEAMS;
    end
    scene_delay[0] = 0;
    scene_gain[0] = 4095;
    scene_beam[0] = 0;
    scene_delay[13] = 2;
    scene_gain[13] = 3000;
    scene_beam[13] = 1;
    scene_delay[22] = 1;
    scene_gain[22] = 1234;
    scene_beam[22] = 2;
    scene_delay[TARGETS - 17] = 4;
    scene_gain[TARGETS - 17] = 2047;
    scene_beam[TARGETS - 17] = 1;
    scene_delay[TARGETS - 8] = 3;
    scene_gain[TARGETS - 8] = 4000;
    scene_beam[TARGETS - 8] = 2;
    scene_amplitude[0] = 32'hFFFF;
    scene_phase[0] = 32'h0000;
    scene_amplitude[1] = 32'h8000;
    scene_phase[1] = 32'h4000;
    scene_amplitude[2] = 32'hC123;
    scene_phase[2] = 32'h9C40;
    for (int index = 0; index < 256; index++)
      quarter_sine[index] = int'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 1024.0) + 0.5));
  endfunction

  function automatic logic [7:0] scene_code(input int memory, input int phase);
    return 8'((memory * 59 + phase * 23 + phase * phase * 7) ^ 8'h3C);
  endfunction

  function automatic logic [63:0] scene_code_word(input int memory, input int word);
    logic [63:0] phases;
    for (int slot = 0; slot < 8; slot++) phases[8 * slot +: 8] = scene_code(memory, 8 * word + slot);
    return phases;
  endfunction

  function automatic int sine(input int theta);
    int quadrant;
    int index;
    quadrant = (theta >> 8) & 3;
    index = theta & 255;
    case (quadrant)
      0: return quarter_sine[index];
      1: return quarter_sine[255 - index];
      2: return -quarter_sine[index];
      default: return -quarter_sine[255 - index];
    endcase
  endfunction

  function automatic int cosine(input int theta);
    return sine((theta + 256) % 1024);
  endfunction

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  // Target sum of a sample, before rounding.
  function automatic void scene_total(input int sample, output longint total_i, output longint total_q);
    total_i = 0;
    total_q = 0;
    for (int target = 0; target < TARGETS; target++) begin
      int index;
      int gain;
      int theta;
      if (scene_gain[target] == 0) continue;
      index = sample - scene_delay[target];
      if (index < 0 || index >= SCENE_CODE_LENGTH) continue;
      gain = (scene_gain[target] * scene_amplitude[scene_beam[target]]) >> 12;
      theta = (4 * scene_code(target / 8, index) + (scene_phase[scene_beam[target]] >> 6)) % 1024;
      total_i += (cosine(theta) * gain) >>> 14;
      total_q += (sine(theta) * gain) >>> 14;
    end
  endfunction

  function automatic void scene_sample(input int sample, output logic [15:0] out_i, output logic [15:0] out_q);
    longint total_i;
    longint total_q;
    scene_total(sample, total_i, total_q);
    out_i = saturate((total_i + 8) >>> 4);
    out_q = saturate((total_q + 8) >>> 4);
  endfunction

  // CLUTTER AND NOISE
  localparam logic [31:0] SOURCE_A1 = 32'h2872_3FAC;         // poles 0.9 at 1.2 rad and 0.7 at -0.3 rad
  localparam logic [31:0] SOURCE_A2 = 32'hE06B_E6F0;
  localparam logic [31:0] SOURCE_LEVEL = 32'h1800;
  localparam int SOURCE_ROWS = 32;                           // profile rows written, bins 0 to 255
  localparam int SOURCE_SETTLE = 40;                         // write response to the first window that must follow it

  int unsigned source_state [4];                             // clutter I, clutter Q, noise I, noise Q
  int source_y1 [2];
  int source_y2 [2];
  bit sources_on;                                            // as the last checked sample showed
  bit source_request;                                        // as the last CONTROL write asked
  int source_issue;                                          // cycle before the last CONTROL write started
  int source_response;                                       // first BVALID cycle of that write
  int source_switches;
  int source_either_from;                                    // windows in which two quick CONTROL writes
  int source_either_to;                                      // leave either setting free

  function automatic int source_scale(input int bin);
    return 2048 + (bin * 471) % 14336;
  endfunction

  function automatic void sources_reset();
    source_state = '{32'h2545_F491, 32'h9E37_79B9, 32'h6A09_E667, 32'hBB67_AE85};
    source_y1 = '{0, 0};
    source_y2 = '{0, 0};
    sources_on = 1'b0;
    source_request = 1'b0;
    source_issue = NEVER;
    source_response = NEVER;
    source_switches = 0;
    source_either_from = NEVER;
    source_either_to = NEVER;
  endfunction

  function automatic int gaussian_draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state[7:0]) + int'(state[15:8]) + int'(state[23:16]) + int'(state[31:24]) - 510;
  endfunction

  function automatic int clamp16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // Both sources drawn for one sample: the new states and the clutter and noise parts.
  function automatic void sources_draw(input int sample, inout int unsigned state [4], inout int y1 [2], inout int y2 [2],
                                       output longint clutter [2], output longint noise [2]);
    longint a1 [2];
    longint a2 [2];
    longint filtered [2];
    int x [2];
    int v [2];
    int y [2];
    int scale;
    a1 = '{longint'($signed(SOURCE_A1[15:0])), longint'($signed(SOURCE_A1[31:16]))};
    a2 = '{longint'($signed(SOURCE_A2[15:0])), longint'($signed(SOURCE_A2[31:16]))};
    x[0] = gaussian_draw(state[0]);
    x[1] = gaussian_draw(state[1]);
    v[0] = gaussian_draw(state[2]);
    v[1] = gaussian_draw(state[3]);
    filtered[0] = a1[0] * y1[0] - a1[1] * y1[1] + a2[0] * y2[0] - a2[1] * y2[1];
    filtered[1] = a1[0] * y1[1] + a1[1] * y1[0] + a2[0] * y2[1] + a2[1] * y2[0];
    y[0] = clamp16((filtered[0] >>> 14) + 16 * x[0]);
    y[1] = clamp16((filtered[1] >>> 14) + 16 * x[1]);
    y2 = y1;
    y1 = y;
    scale = source_scale(sample);
    for (int part = 0; part < 2; part++) begin
      clutter[part] = (longint'(y[part]) * scale) >>> 16;
      noise[part] = (longint'(v[part]) * longint'(SOURCE_LEVEL)) >>> 12;
    end
  endfunction

  // One CONTROL write switches clutter and noise together, so a sample shows both sources or neither. The
  // switch may fall at any sample whose window begins between the write and SOURCE_SETTLE cycles after its response.
  function automatic void sources_check(input int sample, input int now);
    longint total_i;
    longint total_q;
    longint clutter [2];
    longint noise [2];
    int unsigned state [4];
    int y1 [2];
    int y2 [2];
    int window;
    bit allow_on;
    bit allow_off;
    bit matches_on;
    bit matches_off;
    logic [15:0] off_i;
    logic [15:0] off_q;
    logic [15:0] on_i;
    logic [15:0] on_q;

    if (sample >= 8 * SOURCE_ROWS) begin
      error($sformatf("sample %0d lies beyond the clutter profile rows written", sample));
      return;
    end
    scene_total(sample, total_i, total_q);
    off_i = saturate((total_i + 8) >>> 4);
    off_q = saturate((total_q + 8) >>> 4);
    state = source_state;
    y1 = source_y1;
    y2 = source_y2;
    sources_draw(sample, state, y1, y2, clutter, noise);
    on_i = saturate((total_i + 16 * clutter[0] + 16 * noise[0] + 8) >>> 4);
    on_q = saturate((total_q + 16 * clutter[1] + 16 * noise[1] + 8) >>> 4);

    window = now - SAMPLE_LATENCY + WINDOW_START;
    allow_on = sources_on;
    allow_off = !sources_on;
    if (source_issue != NEVER && window >= source_issue) begin
      if (source_request) allow_on = 1'b1;
      else allow_off = 1'b1;
      if (source_response != NEVER && window >= source_response + SOURCE_SETTLE) begin
        allow_on = source_request;
        allow_off = !source_request;
      end
    end
    if (window >= source_either_from && window < source_either_to) begin
      allow_on = 1'b1;
      allow_off = 1'b1;
    end

    matches_on = allow_on && dac_i === on_i && dac_q === on_q;
    matches_off = allow_off && dac_i === off_i && dac_q === off_q;

    // Where both fit, the sources keep their state.
    if (matches_on && (sources_on || !matches_off)) begin
      if (!sources_on) source_switches++;
      sources_on = 1'b1;
      source_state = state;
      source_y1 = y1;
      source_y2 = y2;
    end else if (matches_off) begin
      if (sources_on) source_switches++;
      sources_on = 1'b0;
    end else if (allow_on && allow_off) begin
      error($sformatf("sample %0d at cycle %0d is %h %h, expected %h %h with clutter and noise or %h %h with neither",
                      sample, now, dac_i, dac_q, on_i, on_q, off_i, off_q));
    end else if (allow_on) begin
      error($sformatf("sample %0d at cycle %0d is %h %h, expected %h %h with clutter and noise", sample, now, dac_i, dac_q,
                      on_i, on_q));
    end else begin
      error($sformatf("sample %0d at cycle %0d is %h %h, expected %h %h with neither", sample, now, dac_i, dac_q, off_i, off_q));
    end
  endfunction

  // SCENE SETUP
  function automatic logic [31:0] scene_entry_high(input int target);
    return {8'(scene_beam[target]), 12'(scene_gain[target]), 12'(scene_delay[target])};
  endfunction

  task automatic scene_write_table(input int bank);
    for (int target = 0; target < TARGETS; target++) begin
      write_ok(TARGET_TABLE + 16'(8 * (128 * bank + target)), 32'h0);
      write_ok(TARGET_TABLE + 16'(8 * (128 * bank + target) + 4), scene_entry_high(target));
    end
  endtask

  task automatic scene_write_code();
    for (int memory = 0; memory < CODE_MEMS; memory++) begin
      for (int word = 0; word < SCENE_CODE_WORDS; word++) begin
        write_ok(CODE_MEMORY + 16'(32'h800 * memory + 8 * word), scene_code_word(memory, word)[31:0]);
        write_ok(CODE_MEMORY + 16'(32'h800 * memory + 8 * word + 4), scene_code_word(memory, word)[63:32]);
      end
    end
  endtask

  task automatic scene_write();
    scene_write_table(0);
    for (int beam = 0; beam < SCENE_BEAMS; beam++)
      write_ok(ANTENNA_TABLE + 16'(4 * beam), {16'(scene_phase[beam]), 16'(scene_amplitude[beam])});
    scene_write_code();
    write_ok(CODE_LENGTH, SCENE_CODE_LENGTH);
  endtask
