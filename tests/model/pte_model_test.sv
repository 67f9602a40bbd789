// Self-test of the reference model against hand-computed cases.
module pte_model_test;
  import pte_model_pkg::*;

  int failures;
  int checks;
  string file_name;
  string case_name;
  int line_number;

  // CASE STATE
  capture current;
  template_t tmpl;
  mask_store masks;
  measurement result;
  detector stream;
  int open_threshold;
  int close_threshold;
  int pretrigger;
  int tail;
  int expected_windows[WINDOWS];
  bit windows_listed;
  int record_seq;
  int record_channel;
  int record_template;
  logic [31:0] words[RECORD_WORDS];
  bit in_capture;
  bit in_stream;
  bit stream_enable;
  int current_open;

  function automatic void split(string line, ref string tokens[$]);
    string word;
    byte c;
    tokens.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      c = line.getc(i);
      if (c == "#")
        break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0)
          tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0)
      tokens.push_back(word);
  endfunction

  function automatic int number(string token);
    if (token.len() > 2 && token.substr(0, 1) == "0x")
      return int'(token.substr(2, token.len() - 1).atohex());
    return token.atoi();
  endfunction

  // A token v*n stands for n samples of value v.
  function automatic void expand(string token, ref int values[$]);
    int star;
    int count;
    star = -1;
    for (int i = 0; i < token.len(); i++)
      if (token.getc(i) == "*")
        star = i;
    if (star < 0) begin
      values.push_back(number(token));
      return;
    end
    count = number(token.substr(star + 1, token.len() - 1));
    for (int i = 0; i < count; i++)
      values.push_back(number(token.substr(0, star - 1)));
  endfunction

  function automatic void check(string what, int got, int want);
    checks++;
    if (got != want) begin
      failures++;
      $display("MODEL FAIL %s line %0d case %s: %s is %0d, expected %0d", file_name, line_number, case_name, what,
               got, want);
    end
  endfunction

  function automatic void ensure_measured();
    if (result == null) begin
      result = measure(current, tmpl, masks);
      if (result.unknown_mask) begin
        failures++;
        $display("MODEL FAIL %s line %0d case %s: a tested sample uses an unwritten mask", file_name, line_number,
                 case_name);
      end
    end
  endfunction

  function automatic void check_crossing(string name, string tokens[$], int k, int position);
    if (tokens[2] == "none") begin
      check({name, " present"}, int'(k >= 0), 0);
    end else begin
      check({name, " k"}, k, number(tokens[2]));
      check({name, " position"}, position, 64 * number(tokens[2]) + number(tokens[3]));
    end
  endfunction

  function automatic void expect_field(string tokens[$]);
    string field;
    ensure_measured();
    field = tokens[1];
    case (field)
      "top": check("top", result.top, number(tokens[2]));
      "peak": check("peak", result.peak, number(tokens[2]));
      "levels": begin
        check("V10", result.level10, number(tokens[2]));
        check("V50", result.level50, number(tokens[3]));
        check("V90", result.level90, number(tokens[4]));
      end
      "r10": check_crossing("R10", tokens, result.k_r10, result.r10);
      "r50": check_crossing("R50", tokens, result.k_r50, result.r50);
      "r90": check_crossing("R90", tokens, result.k_r90, result.r90);
      "f50": check_crossing("F50", tokens, result.k_f50, result.f50);
      "f90": check_crossing("F90", tokens, result.k_f90, result.f90);
      "rise": check("rise", result.rise, number(tokens[2]));
      "width": check("width", result.width, number(tokens[2]));
      "droop": check("droop", result.droop, number(tokens[2]));
      "overshoot": check("overshoot", result.overshoot, number(tokens[2]));
      "flags": check("flags", int'(result.flags), number(tokens[2]));
      "window": begin
        expected_windows[number(tokens[2])] = number(tokens[3]);
        windows_listed = 1;
      end
      "first_window": check("first window", result.first_window, number(tokens[2]));
      "last_window": check("last window", result.last_window, number(tokens[2]));
      default: begin
        failures++;
        $display("MODEL FAIL %s line %0d: unknown field %s", file_name, line_number, field);
      end
    endcase
  endfunction

  function automatic void finish_capture();
    if (windows_listed) begin
      ensure_measured();
      for (int w = 0; w < WINDOWS; w++)
        check($sformatf("window %0d", w), result.windows[w], expected_windows[w]);
    end
  endfunction

  function automatic void stream_samples(string tokens[$]);
    int values[$];
    for (int i = 1; i < tokens.size(); i++)
      expand(tokens[i], values);
    if (values.size() % 2 != 0) begin
      failures++;
      $display("MODEL FAIL %s line %0d: odd number of samples", file_name, line_number);
      return;
    end
    for (int i = 0; i < values.size(); i += 2)
      stream.step(values[i], values[i + 1], open_threshold, close_threshold, pretrigger, tail, stream_enable);
  endfunction

  // try or take HISTORY LENGTH BODY FLAG FIRST_SAMPLE, or HISTORY invalid
  function automatic void check_stream_capture(string tokens[$], bit take);
    int status;
    capture c;
    if (current_open < 0) begin
      check("capture open", 0, 1);
      return;
    end
    status = stream.resolve(current_open, number(tokens[1]), c);
    if (tokens[2] == "invalid") begin
      check("history refused", status, -1);
      return;
    end
    check("capture resolved", status, 1);
    if (status != 1)
      return;
    check("length", c.samples.size(), number(tokens[2]));
    check("body", c.body_length, number(tokens[3]));
    check("truncated", int'(c.truncated), int'(tokens[4] == "truncated"));
    check("cut", int'(c.cut), int'(tokens[4] == "cut"));
    check("first sample", c.first_sample, number(tokens[5]));
    if (take)
      stream.take(c);
  endfunction

  function automatic void take_line(string line);
    string tokens[$];
    split(line, tokens);
    if (tokens.size() == 0)
      return;
    case (tokens[0])
      "envelope": begin
        case_name = "envelope";
        check($sformatf("envelope(%s, %s, %s)", tokens[1], tokens[2], tokens[3]),
              envelope(number(tokens[1]), number(tokens[2]), number(tokens[3])), number(tokens[4]));
      end
      "capture": begin
        case_name = tokens[1];
        current = new();
        masks = new();
        tmpl = '0;
        result = null;
        windows_listed = 0;
        for (int w = 0; w < WINDOWS; w++)
          expected_windows[w] = 0;
        in_capture = 1;
      end
      "stream": begin
        case_name = tokens[1];
        stream = new();
        stream_enable = 1;
        current_open = -1;
        in_stream = 1;
      end
      "samples": begin
        if (in_stream) begin
          stream_samples(tokens);
        end else begin
          for (int i = 1; i < tokens.size(); i++)
            expand(tokens[i], current.samples);
        end
      end
      "history": current.history = number(tokens[1]);
      "body": current.body_length = number(tokens[1]);
      "flags": begin
        for (int i = 1; i < tokens.size(); i++) begin
          if (tokens[i] == "truncated")
            current.truncated = 1;
          if (tokens[i] == "cut")
            current.cut = 1;
        end
      end
      "template": begin
        tmpl.base = 10'(number(tokens[1]));
        tmpl.length = 11'(number(tokens[2]));
        tmpl.edge_sample = 10'(number(tokens[3]));
      end
      "masks": begin
        for (int m = number(tokens[1]); m < number(tokens[1]) + number(tokens[2]); m++)
          masks.write(m % MASK_SAMPLES, {16'(number(tokens[3])), 16'(number(tokens[4]))});
      end
      "expect": expect_field(tokens);
      "record": begin
        ensure_measured();
        record_seq = number(tokens[1]);
        record_channel = number(tokens[2]);
        record_template = number(tokens[3]);
        result.pack(record_seq, record_channel, record_template, words);
      end
      "word": check($sformatf("word %s", tokens[1]), int'(words[number(tokens[1])]), number(tokens[2]));
      "config": begin
        open_threshold = number(tokens[1]);
        close_threshold = number(tokens[2]);
        pretrigger = number(tokens[3]);
        tail = number(tokens[4]);
      end
      "enable": stream_enable = tokens[1] == "1";
      "next": begin
        current_open = stream.next_open();
        check("next opening", current_open, tokens[1] == "none" ? -1 : number(tokens[1]));
      end
      "try": check_stream_capture(tokens, 0);
      "take": check_stream_capture(tokens, 1);
      "drop": stream.drop(current_open);
      "end": begin
        if (in_capture)
          finish_capture();
        in_capture = 0;
        in_stream = 0;
      end
      default: begin
        failures++;
        $display("MODEL FAIL %s line %0d: unknown keyword %s", file_name, line_number, tokens[0]);
      end
    endcase
  endfunction

  initial begin
    int file;
    string line;
    int files;
    string list;
    string names[$];

    failures = 0;
    checks = 0;
    if (!$value$plusargs("cases=%s", list)) begin
      $display("MODEL FAIL no +cases=FILE,FILE");
      $finish;
    end
    begin
      string word;
      word = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list.getc(i) == ",") begin
          names.push_back(word);
          word = "";
        end else begin
          word = {word, string'(list.getc(i))};
        end
      end
      if (word.len() > 0)
        names.push_back(word);
    end

    files = 0;
    foreach (names[n]) begin
      file_name = names[n];
      file = $fopen(file_name, "r");
      if (file == 0) begin
        failures++;
        $display("MODEL FAIL cannot open %s", file_name);
        continue;
      end
      files++;
      line_number = 0;
      while ($fgets(line, file) > 0) begin
        line_number++;
        take_line(line);
      end
      $fclose(file);
    end

    if (checks == 0)
      failures++;
    $display("model self-test: %0d files, %0d checks, %0d failures", files, checks, failures);
    if (failures != 0)
      $fatal(1, "MODEL FAIL");
    $display("MODEL PASS");
    $finish;
  end

endmodule
