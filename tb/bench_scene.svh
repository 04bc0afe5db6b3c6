  // STATIC SCENE
  // Every Doppler step is 0, so each phase stays at its reset value of 0 and a sample depends only on its number.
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
      scene_delay[target] = 0;
      scene_gain[target] = 0;
      scene_beam[target] = 0;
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

  function automatic void scene_sample(input int sample, output logic [15:0] out_i, output logic [15:0] out_q);
    longint total_i;
    longint total_q;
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
    out_i = saturate((total_i + 8) >>> 4);
    out_q = saturate((total_q + 8) >>> 4);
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
