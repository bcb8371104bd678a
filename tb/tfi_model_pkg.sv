package tfi_model_pkg;

  localparam int TRACKS = 8;
  localparam int ROWS = 32;
  localparam int COLUMNS = 64;
  localparam int DATA_TRACKS = 6;
  localparam int DATA_ROWS = 28;
  localparam int FRAME_WORDS = 1344;
  localparam int HEADS = 4;
  localparam int BLOCK_SYMBOLS = 76;
  localparam int TRACK_SYMBOLS = ROWS * BLOCK_SYMBOLS;
  localparam int HEAD_SYMBOLS = 2 * TRACK_SYMBOLS;
  localparam int C1_PARITY = 8;
  localparam int C2_PARITY = 4;
  localparam int C3_PARITY = 2;
  localparam logic [7:0] SYNC_FIRST = 8'hC7;
  localparam logic [7:0] SYNC_SECOND = 8'h5A;

  typedef logic [7:0] symbol_t;

  class tfi_code;

    // galois field, x^8 + x^4 + x^3 + x^2 + 1

    static function symbol_t multiply(symbol_t a, symbol_t b);
      symbol_t product = 8'h00;
      for (int i = 0; i < 8; i++) begin
        if (b[i])
          product = product ^ a;
        a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
      end
      return product;
    endfunction

    static function symbol_t power(int exponent);
      symbol_t value = 8'h01;
      for (int i = 0; i < exponent; i++)
        value = multiply(value, 8'h02);
      return value;
    endfunction

    // generator coefficients, x^m first: (x + 1)(x + alpha) ... (x + alpha^(m-1))

    static function void generator(int parity_count, output symbol_t g [C1_PARITY + 1]);
      symbol_t next [C1_PARITY + 1];
      foreach (g[i])
        g[i] = 8'h00;
      g[0] = 8'h01;
      for (int root = 0; root < parity_count; root++) begin
        symbol_t factor = power(root);
        foreach (next[i])
          next[i] = 8'h00;
        for (int i = 0; i <= root; i++) begin
          next[i] = next[i] ^ g[i];
          next[i + 1] = next[i + 1] ^ multiply(g[i], factor);
        end
        g = next;
      end
    endfunction

    // remainder of d(x) x^m mod g(x), parity[0] the coefficient of x^(m-1)

    static function void parity_of(const ref symbol_t data [$], input int parity_count,
                                   output symbol_t parity [C1_PARITY]);
      symbol_t g [C1_PARITY + 1];
      generator(parity_count, g);
      foreach (parity[i])
        parity[i] = 8'h00;
      foreach (data[n]) begin
        symbol_t feedback = data[n] ^ parity[0];
        for (int i = 0; i < parity_count - 1; i++)
          parity[i] = parity[i + 1] ^ multiply(feedback, g[i + 1]);
        parity[parity_count - 1] = multiply(feedback, g[parity_count]);
      end
    endfunction

    // c(alpha^i) for i = 0 to m - 1, first symbol the highest power

    static function bit syndromes_zero(const ref symbol_t codeword [$], input int parity_count);
      for (int i = 0; i < parity_count; i++) begin
        symbol_t root = power(i);
        symbol_t value = 8'h00;
        foreach (codeword[n])
          value = multiply(value, root) ^ codeword[n];
        if (value != 8'h00)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    static function bit generators_match_specification();
      symbol_t g [C1_PARITY + 1];
      symbol_t c3 [3] = '{8'h01, 8'h03, 8'h02};
      symbol_t c2 [5] = '{8'h01, 8'h0F, 8'h36, 8'h78, 8'h40};
      symbol_t c1 [9] = '{8'h01, 8'hFF, 8'h0B, 8'h51, 8'h36, 8'hEF, 8'hAD, 8'hC8, 8'h18};
      bit match = 1'b1;
      generator(C3_PARITY, g);
      foreach (c3[i])
        if (g[i] != c3[i])
          match = 1'b0;
      generator(C2_PARITY, g);
      foreach (c2[i])
        if (g[i] != c2[i])
          match = 1'b0;
      generator(C1_PARITY, g);
      foreach (c1[i])
        if (g[i] != c1[i])
          match = 1'b0;
      return match;
    endfunction

    // scrambler, s_2 = 0xFF and s_(j+1) = alpha s_j

    static function symbol_t scrambler(int position);
      symbol_t value = 8'hFF;
      for (int j = 2; j < position; j++)
        value = multiply(value, 8'h02);
      return value;
    endfunction

  endclass

  // host word order

  function automatic int word_track(int index);
    return index / 224;
  endfunction

  function automatic int word_row(int index);
    return (index / 8) % DATA_ROWS;
  endfunction

  function automatic int word_column(int index);
    return 8 * (index % 8);
  endfunction

  // head stream position

  function automatic int stream_track(int head, int position);
    return position < TRACK_SYMBOLS ? head : head + 4;
  endfunction

  function automatic int stream_row(int position);
    return (position % TRACK_SYMBOLS) / BLOCK_SYMBOLS;
  endfunction

  function automatic bit stream_block_start(int position);
    return position % BLOCK_SYMBOLS == 0;
  endfunction

  function automatic bit stream_track_start(int position);
    return position % TRACK_SYMBOLS == 0;
  endfunction

  // user data of a frame, reproducible from a seed

  function automatic logic [63:0] frame_word(longint unsigned seed, int index);
    longint unsigned state = seed ^ (64'h9E3779B97F4A7C15 * (longint'(index) + 64'd1));
    for (int i = 0; i < 3; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
    end
    return state;
  endfunction

  class tfi_frame;
    symbol_t tag;
    logic [63:0] words [FRAME_WORDS];
    symbol_t grid [TRACKS][ROWS][COLUMNS];
    symbol_t c1 [TRACKS][ROWS][C1_PARITY];
    symbol_t stream [HEADS][HEAD_SYMBOLS];

    function new(symbol_t tag, longint unsigned seed);
      this.tag = tag;
      foreach (words[i])
        words[i] = frame_word(seed, i);
      build();
    endfunction

    function void build();
      symbol_t data [$];
      symbol_t parity [C1_PARITY];
      symbol_t scramble [BLOCK_SYMBOLS];

      foreach (grid[t, r, c])
        grid[t][r][c] = 8'h00;
      foreach (words[i])
        for (int k = 0; k < 8; k++)
          grid[word_track(i)][word_row(i)][word_column(i) + k] = words[i][8 * k +: 8];

      // c3 across tracks
      for (int r = 0; r < DATA_ROWS; r++)
        for (int c = 0; c < COLUMNS; c++) begin
          data.delete();
          for (int t = 0; t < DATA_TRACKS; t++)
            data.push_back(grid[t][r][c]);
          tfi_code::parity_of(data, C3_PARITY, parity);
          grid[6][r][c] = parity[0];
          grid[7][r][c] = parity[1];
        end

      // c2 down rows
      for (int t = 0; t < TRACKS; t++)
        for (int c = 0; c < COLUMNS; c++) begin
          data.delete();
          for (int r = 0; r < DATA_ROWS; r++)
            data.push_back(grid[t][r][c]);
          tfi_code::parity_of(data, C2_PARITY, parity);
          for (int p = 0; p < C2_PARITY; p++)
            grid[t][DATA_ROWS + p][c] = parity[p];
        end

      // c1 along rows
      for (int t = 0; t < TRACKS; t++)
        for (int r = 0; r < ROWS; r++) begin
          data.delete();
          for (int c = 0; c < COLUMNS; c++)
            data.push_back(grid[t][r][c]);
          tfi_code::parity_of(data, C1_PARITY, parity);
          for (int p = 0; p < C1_PARITY; p++)
            c1[t][r][p] = parity[p];
        end

      for (int j = 0; j < BLOCK_SYMBOLS; j++)
        scramble[j] = j < 2 ? 8'h00 : tfi_code::scrambler(j);

      for (int h = 0; h < HEADS; h++)
        for (int position = 0; position < HEAD_SYMBOLS; position++) begin
          int t = stream_track(h, position);
          int r = stream_row(position);
          int j = position % BLOCK_SYMBOLS;
          symbol_t plain;
          if (j == 0)
            plain = SYNC_FIRST;
          else if (j == 1)
            plain = SYNC_SECOND;
          else if (j == 2)
            plain = tag;
          else if (j == 3)
            plain = {t[2:0], r[4:0]};
          else if (j < 4 + COLUMNS)
            plain = grid[t][r][j - 4];
          else
            plain = c1[t][r][j - 4 - COLUMNS];
          stream[h][position] = plain ^ scramble[j];
        end
    endfunction

    // every c1, c2 and c3 codeword of the frame
    function bit codewords_valid();
      symbol_t codeword [$];
      for (int r = 0; r < DATA_ROWS; r++)
        for (int c = 0; c < COLUMNS; c++) begin
          codeword.delete();
          for (int t = 0; t < TRACKS; t++)
            codeword.push_back(grid[t][r][c]);
          if (!tfi_code::syndromes_zero(codeword, C3_PARITY))
            return 1'b0;
        end
      for (int t = 0; t < TRACKS; t++)
        for (int c = 0; c < COLUMNS; c++) begin
          codeword.delete();
          for (int r = 0; r < ROWS; r++)
            codeword.push_back(grid[t][r][c]);
          if (!tfi_code::syndromes_zero(codeword, C2_PARITY))
            return 1'b0;
        end
      for (int t = 0; t < TRACKS; t++)
        for (int r = 0; r < ROWS; r++) begin
          codeword.delete();
          for (int c = 0; c < COLUMNS; c++)
            codeword.push_back(grid[t][r][c]);
          for (int p = 0; p < C1_PARITY; p++)
            codeword.push_back(c1[t][r][p]);
          if (!tfi_code::syndromes_zero(codeword, C1_PARITY))
            return 1'b0;
        end
      return 1'b1;
    endfunction
  endclass

  // survive-or-cut rule

  typedef enum int {
    FATE_GOOD,
    FATE_EITHER,
    FATE_CUT
  } fate_t;

  typedef enum int {
    DOMAIN_CORE,
    DOMAIN_HOST,
    DOMAIN_CH,
    DOMAIN_REG
  } domain_t;

  // where a frame stands, as far as the ports show it
  typedef enum int {
    STAGE_OFFERED,     // first word not yet taken
    STAGE_RECEIVING,   // first word taken, last word not yet
    STAGE_ENTERING,    // last word taken, may still be on its way into the store
    STAGE_STORED,      // in the store, no symbol taken by the channel yet
    STAGE_ON_HEADS,    // some symbol taken, not yet drained from every head
    STAGE_DRAINED,     // last symbol taken on every head, not yet reported
    STAGE_REPORTED
  } stage_t;

  // time after the last word is taken within which the word may still sit in the host FIFO
  localparam realtime ENTERING_NS = 1000.0;

  // next_to_read: the oldest stored frame, while no frame is on the heads
  function automatic fate_t reset_fate(domain_t domain, stage_t stage, bit next_to_read);
    case (domain)
      DOMAIN_HOST:
        case (stage)
          STAGE_RECEIVING: return FATE_CUT;
          STAGE_ENTERING: return FATE_EITHER;
          default: return FATE_GOOD;
        endcase
      DOMAIN_CH:
        case (stage)
          STAGE_ON_HEADS: return FATE_CUT;
          STAGE_ENTERING, STAGE_STORED: return next_to_read ? FATE_EITHER : FATE_GOOD;
          default: return FATE_GOOD;
        endcase
      DOMAIN_CORE:
        case (stage)
          STAGE_RECEIVING, STAGE_ENTERING, STAGE_STORED, STAGE_ON_HEADS: return FATE_CUT;
          default: return FATE_GOOD;
        endcase
      default:
        return FATE_GOOD;
    endcase
  endfunction

  function automatic fate_t merge_fate(fate_t a, fate_t b);
    return a > b ? a : b;
  endfunction

endpackage
