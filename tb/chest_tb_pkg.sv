// Types and helpers of the CHEST top-level testbench
package chest_tb_pkg;

  typedef enum int {
    COMMAND_WRITE,
    COMMAND_READ,
    COMMAND_WAIT,
    COMMAND_SYMBOL,
    COMMAND_RESET,
    COMMAND_PHASE,
    COMMAND_END,
    COMMAND_RESET_READ,
    COMMAND_NEXT_CASE
  } command_kind_e;

  // Expected apb_pslverr of 0, 1 or either
  localparam int ERR_EITHER = 2;

  // Port resets named in a command
  localparam logic [1:0] RESET_CORE = 2'b01;
  localparam logic [1:0] RESET_APB = 2'b10;

  typedef struct {
    command_kind_e kind;
    int            line;
    logic [11:0]   addr;
    logic [31:0]   data;
    logic [31:0]   mask;
    int            err;
    int            count;
    real           ns;
    real           idle_ns;
    logic [1:0]    resets;
    int            carrier;
    int            frame;
    int            slot;
    int            symbol;
    int            nre;
    int            gap;
    int            pilot_base;
    int            async_first;
    int            async_count;
    bit            out_of_spec;
    bit            open_end;
  } command_t;

  // Action started when RE number index of its symbol is offered
  typedef struct {
    int          line;
    int          index;
    bit          is_reset;
    logic [1:0]  resets;
    real         ns;
    logic [11:0] addr;
    logic [31:0] data;
    int          err;
  } async_t;

  typedef struct {
    int           line;
    int           phase;
    int           carrier;
    int           coreset;
    int           symbol;
    int           rb;
    int           sc;
    int           last;
    logic [127:0] data;
    bit           free;
  } estimate_t;

  typedef struct {
    int          line;
    int          phase;
    int          carrier;
    int          coreset;
    int          beat;
    int          last;
    logic [63:0] data;
    bit          free;
  } covariance_t;

  // Symbol whose last RE has been transferred and whose estimates have not started
  typedef struct {
    int      carrier;
    int      symbol;
    longint  cycle;
    bit      judged;
  } pending_symbol_t;

  typedef enum int {
    READY_NONE,
    READY_RANDOM,
    READY_STALLS,
    READY_COVBLOCK
  } ready_mode_e;

  // xorshift32, so every simulator draws the same sequence for a seed
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5679 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Filler for the REs that carry no pilot
  function automatic logic [127:0] filler_word(int carrier, int symbol, int index);
    logic [31:0]  state;
    logic [127:0] word;
    state = 32'h9E37_79B9 ^ (32'(carrier) << 28) ^ (32'(symbol) << 24) ^ 32'(index);
    for (int antenna = 0; antenna < 4; antenna++) begin
      state = next_random(state);
      word[32*antenna +: 32] = state;
    end
    return word;
  endfunction

  // Line parsing
  typedef string words_t[$];

  // The carriage return is given as a number because IEEE 1800-2017 has no \r escape
  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == 8'd13;
  endfunction

  function automatic words_t split_words(string text);
    words_t words;
    int     start;
    start = -1;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || is_space(text[position])) begin
        if (start >= 0)
          words.push_back(text.substr(start, position - 1));
        start = -1;
      end else if (start < 0) begin
        start = position;
      end
    end
    return words;
  endfunction

  function automatic string strip_line(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && is_space(text[last]))
      last--;
    return text.substr(0, last);
  endfunction

  function automatic bit is_comment(words_t words);
    return words.size() == 0 || words[0][0] == "#";
  endfunction

  function automatic bit parse_decimal(string word, output int value);
    value = 0;
    if (word.len() == 0 || word.len() > 9)
      return 1'b0;
    for (int position = 0; position < word.len(); position++)
      if (word[position] < "0" || word[position] > "9")
        return 1'b0;
    value = word.atoi();
    return 1'b1;
  endfunction

  // Data words must have every digit, addresses and masks may drop leading zeros
  function automatic bit parse_hex(string word, int digits, bit exact, output logic [127:0] value);
    byte character;
    value = '0;
    if (word.len() == 0 || word.len() > digits || (exact && word.len() != digits))
      return 1'b0;
    for (int position = 0; position < word.len(); position++) begin
      character = word[position];
      value = value << 4;
      if (character >= "0" && character <= "9")
        value[3:0] = 4'(int'(character) - 48);
      else if (character >= "a" && character <= "f")
        value[3:0] = 4'(int'(character) - 87);
      else if (character >= "A" && character <= "F")
        value[3:0] = 4'(int'(character) - 55);
      else
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit parse_time(string word, output real value);
    bit seen_point;
    value = 0.0;
    seen_point = 1'b0;
    if (word.len() == 0)
      return 1'b0;
    for (int position = 0; position < word.len(); position++) begin
      if (word[position] == ".") begin
        if (seen_point)
          return 1'b0;
        seen_point = 1'b1;
      end else if (word[position] < "0" || word[position] > "9") begin
        return 1'b0;
      end
    end
    value = word.atoreal();
    return 1'b1;
  endfunction

  function automatic bit parse_reset_name(string word, output logic [1:0] resets);
    resets = '0;
    if (word == "rst_n")
      resets = RESET_CORE;
    else if (word == "presetn")
      resets = RESET_APB;
    else if (word == "both")
      resets = RESET_CORE | RESET_APB;
    else
      return 1'b0;
    return 1'b1;
  endfunction

  // Expected apb_pslverr field
  function automatic bit parse_err(string word, output int value);
    value = 0;
    if (word == "0")
      value = 0;
    else if (word == "1")
      value = 1;
    else if (word == "x" || word == "X")
      value = ERR_EITHER;
    else
      return 1'b0;
    return 1'b1;
  endfunction

endpackage
