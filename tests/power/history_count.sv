// Clock-by-clock count of the detector's capture buffer writes by cause, bound into pte_detector.
`timescale 1ns/1ps

module history_count (
  input wire       clk,
  input wire [1:0] history_write,
  input wire [1:0] buffer_write
);

  longint clocks;
  longint history_both;    // both buffers free, each taking the pair as history
  longint history_one;     // one buffer taking the pair as history
  longint capture;         // buffer writes of an open capture
  int     file;
  string  file_name;

  // OUTPUT FILE
  initial begin
    clocks = 0;
    history_both = 0;
    history_one = 0;
    capture = 0;
    if (!$value$plusargs("history_count_file=%s", file_name))
      file_name = "history_count.txt";
    file = $fopen(file_name, "w");
    if (file == 0)
      $fatal(1, "history_count: cannot open %s", file_name);
    $fdisplay(file, "# time_ps clocks history_both history_one capture");
  end

  // COUNT AND RUNNING TOTALS
  // The macro write follows each of these one clock later, from the wrapper's pending register.
  always @(posedge clk) begin
    clocks += 1;
    if (history_write === 2'b11)
      history_both += 1;
    else if (history_write === 2'b01 || history_write === 2'b10)
      history_one += 1;
    for (int b = 0; b < 2; b++)
      if (buffer_write[b] === 1'b1 && history_write[b] !== 1'b1)
        capture += 1;
    $fdisplay(file, "%0d %0d %0d %0d %0d", $rtoi($realtime * 1000.0 + 0.5), clocks, history_both, history_one,
              capture);
  end

  final
    $fclose(file);

endmodule

bind pte_detector history_count u_history_count (
  .clk           (clk),
  .history_write (history_write),
  .buffer_write  ({g_write[1].buffer_write, g_write[0].buffer_write})
);
