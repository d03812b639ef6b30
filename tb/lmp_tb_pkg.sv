// Testbench package
`timescale 1ns/1ps

package lmp_tb_pkg;

  // register addresses
  localparam logic [7:0] REG_ID                 = 8'h00;
  localparam logic [7:0] REG_PWR_CTRL           = 8'h01;
  localparam logic [7:0] REG_PWR_STATUS         = 8'h02;
  localparam logic [7:0] REG_MBIST_CTRL         = 8'h03;
  localparam logic [7:0] REG_MBIST_STATUS       = 8'h04;
  localparam logic [7:0] REG_ERR_STATUS         = 8'h05;
  localparam logic [7:0] REG_STRAY_COUNT        = 8'h06;
  localparam logic [7:0] REG_PWR_TIMEOUT        = 8'h07;
  localparam logic [7:0] REG_MIG_CTRL           = 8'h10;
  localparam logic [7:0] REG_MIG_BASE           = 8'h11;
  localparam logic [7:0] REG_MIG_COUNT          = 8'h12;
  localparam logic [7:0] REG_MIG_TARGET         = 8'h13;
  localparam logic [7:0] REG_MIG_STATUS         = 8'h14;
  localparam logic [7:0] REG_MIG_DRAIN_TIMEOUT  = 8'h15;
  localparam logic [7:0] REG_MIG_ACK_TIMEOUT    = 8'h16;
  localparam logic [7:0] REG_MIG_COMMIT_TIMEOUT = 8'h17;
  localparam logic [7:0] REG_MIG_RX_CTRL        = 8'h18;
  localparam logic [7:0] REG_MIG_IMAGE          = 8'h19;
  localparam logic [7:0] REG_Q_SEL              = 8'h20;
  localparam logic [7:0] REG_Q_STATE            = 8'h21;
  localparam logic [7:0] REG_Q_CFG              = 8'h22;
  localparam logic [7:0] REG_Q_IRQ              = 8'h23;
  localparam logic [7:0] REG_Q_SQ               = 8'h24;
  localparam logic [7:0] REG_Q_SQH              = 8'h25;
  localparam logic [7:0] REG_Q_CQ               = 8'h26;
  localparam logic [7:0] REG_Q_CQH              = 8'h27;
  localparam logic [7:0] REG_Q_OUTSTANDING      = 8'h28;

  localparam logic [15:0] ID_VALUE = 16'h4C50;

  // ring operations
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;

  // queue states
  localparam int ST_FREE      = 0;
  localparam int ST_ACTIVE    = 1;
  localparam int ST_QUIESCED  = 2;
  localparam int ST_FROZEN    = 3;
  localparam int ST_PENDING   = 4;
  localparam int ST_RELEASING = 5;

  // messages
  localparam logic [15:0] START_CODE = 16'h4C4D;
  localparam logic [7:0]  MSG_IMAGE  = 8'd1;
  localparam logic [7:0]  MSG_ACK    = 8'd2;
  localparam logic [7:0]  MSG_NAK    = 8'd3;
  localparam logic [7:0]  MSG_COMMIT = 8'd4;

  // answer of the peer model to an applied COMMIT: sent after its reply delay, never, or held
  localparam int ACK_SEND = 0;
  localparam int ACK_NONE = 1;
  localparam int ACK_HOLD = 2;

  // outcome classes of a capsule or doorbell at acceptance
  localparam int ALLOW_PASS        = 0;
  localparam int ALLOW_REJECT      = 1;
  localparam int ALLOW_TO_REJECT   = 2;
  localparam int ALLOW_TO_PASS     = 3;

  localparam int OUT_NONE   = 0;
  localparam int OUT_PASS   = 1;
  localparam int OUT_REJECT = 2;
  localparam int OUT_LOST   = 3;

  // error accounting shared by every bench module
  int unsigned errors = 0;
  int unsigned error_limit = 10;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s", text);
  endfunction

  // xorshift random source, seeded from +seed
  int unsigned rng_state = 32'h2545F491;

  function automatic void seed_random(int unsigned seed);
    rng_state = seed ^ 32'h9E3779B9;
    if (rng_state == 0)
      rng_state = 32'h2545F491;
    repeat (8) begin
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
    end
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + (rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic logic [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  function automatic logic [127:0] rnd128();
    return {rnd(), rnd(), rnd(), rnd()};
  endfunction

  function automatic logic [255:0] rnd256();
    return {rnd128(), rnd128()};
  endfunction

  // CRC-32, reflected: bit 0 of each beat goes first
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [127:0] beat);
    logic feedback;
    for (int i = 0; i < 128; i++) begin
      feedback = crc[0] ^ beat[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 32'hEDB88320;
    end
    return crc;
  endfunction

  function automatic logic [127:0] header_beat(logic [7:0] kind, logic [7:0] image, logic [7:0] slot,
                                               logic [8:0] count, logic [2:0] reason);
    logic [127:0] beat;
    beat = '0;
    beat[127:112] = START_CODE;
    beat[111:104] = kind;
    beat[103:96] = image;
    beat[95:88] = slot;
    beat[87:79] = count;
    beat[78:76] = reason;
    return beat;
  endfunction

  // Image beats for n queues: each pair of queues takes the even queue's context {word C, word S},
  // the odd queue's context, then both interrupt words with the even queue's in bits 63:0.
  function automatic int image_beats(int count);
    return (count * 3 + 1) / 2;
  endfunction

  function automatic int commit_beats(int count);
    return (count + 1) / 2;
  endfunction

  // Beats holding record i: its context beat and its interrupt beat
  function automatic int context_beat(int index, int count);
    return (index / 2) * 3 + (index % 2);
  endfunction

  function automatic int interrupt_beat(int index, int count);
    return (index / 2) * 3 + ((index / 2) * 2 + 1 < count ? 2 : 1);
  endfunction

  // Take record i out of the image payload beats
  function automatic logic [191:0] image_record(logic [127:0] beats[$], int index, int count);
    logic [127:0] pair;
    pair = beats[interrupt_beat(index, count)];
    return {index % 2 ? pair[127:64] : pair[63:0], beats[context_beat(index, count)]};
  endfunction

  // Put record i into the image payload beats
  function automatic void image_place(ref logic [127:0] beats[$], input int index, input int count,
                                      input logic [191:0] record);
    beats[context_beat(index, count)] = record[127:0];
    if (index % 2)
      beats[interrupt_beat(index, count)][127:64] = record[191:128];
    else
      beats[interrupt_beat(index, count)][63:0] = record[191:128];
  endfunction

  function automatic logic [63:0] commit_record(logic [127:0] beats[$], int index);
    return index[0] ? beats[index / 2][127:64] : beats[index / 2][63:0];
  endfunction

  function automatic logic [11:0] size_mask(int size_log2);
    return 12'((32'd1 << size_log2) - 1);
  endfunction

  function automatic string state_name(int state);
    case (state)
      ST_FREE:      return "FREE";
      ST_ACTIVE:    return "ACTIVE";
      ST_QUIESCED:  return "QUIESCED";
      ST_FROZEN:    return "FROZEN";
      ST_PENDING:   return "PENDING";
      ST_RELEASING: return "RELEASING";
      default:      return $sformatf("code %0d", state);
    endcase
  endfunction

endpackage
