// Clock-by-clock access counts of the ten SRAM macros, bound into graupel_pte beside the testbench.
`timescale 1ns/1ps

module macro_count (
  input wire [9:0] clock_pin,
  input wire [9:0] enable,
  input wire [9:0] write_enable,
  input wire [9:0] read_enable
);

  localparam int MACROS = 10;

  longint clocks [MACROS];
  longint reads [MACROS];
  longint writes [MACROS];
  longint other [MACROS];    // enabled with neither or both of write and read enable, or unknown
  longint idle_write [MACROS];    // disabled with write enable high
  int     file;
  string  file_name;

  // OUTPUT FILE
  initial begin
    for (int m = 0; m < MACROS; m++) begin
      clocks[m] = 0;
      reads[m] = 0;
      writes[m] = 0;
      other[m] = 0;
      idle_write[m] = 0;
    end
    if (!$value$plusargs("macro_count_file=%s", file_name))
      file_name = "macro_count.txt";
    file = $fopen(file_name, "w");
    if (file == 0)
      $fatal(1, "macro_count: cannot open %s", file_name);
    $fdisplay(file, "# time_ps then clocks reads writes other idle_write for %s",
              {"u_cap0.u_macro_lower u_cap0.u_macro_upper u_cap1.u_macro_lower u_cap1.u_macro_upper ",
               "u_tmpl.u_macro_lower u_tmpl.u_macro_upper u_ring0.u_macro u_ring1.u_macro u_ring2.u_macro ",
               "u_ring3.u_macro"});
  end

  // COUNT AT EACH MACRO CLOCK
  // The pins are read in the edge's first region, so they hold the values that the macro itself samples.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(posedge clock_pin[m]) begin
      clocks[m] += 1;
      if (enable[m] === 1'b1) begin
        if (write_enable[m] === 1'b1 && read_enable[m] === 1'b0)
          writes[m] += 1;
        else if (write_enable[m] === 1'b0 && read_enable[m] === 1'b1)
          reads[m] += 1;
        else
          other[m] += 1;
      end
      else if (enable[m] !== 1'b0) begin
        other[m] += 1;
      end
      else if (write_enable[m] === 1'b1) begin
        idle_write[m] += 1;
      end
    end
  end

  // RUNNING TOTALS
  // One line for every edge of the first macro's clock, written after every counter of that edge has moved.
  always @(posedge clock_pin[0]) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.001;
    $fwrite(file, "%0d", $rtoi(edge_time * 1000.0 + 0.5));
    for (int m = 0; m < MACROS; m++)
      $fwrite(file, " %0d %0d %0d %0d %0d", clocks[m], reads[m], writes[m], other[m], idle_write[m]);
    $fwrite(file, "\n");
  end

  final
    $fclose(file);

endmodule

bind graupel_pte macro_count u_macro_count (
  .clock_pin    ({u_ring3.u_macro.A_CLK, u_ring2.u_macro.A_CLK, u_ring1.u_macro.A_CLK, u_ring0.u_macro.A_CLK,
                  u_tmpl.u_macro_upper.A_CLK, u_tmpl.u_macro_lower.A_CLK, u_cap1.u_macro_upper.A_CLK,
                  u_cap1.u_macro_lower.A_CLK, u_cap0.u_macro_upper.A_CLK, u_cap0.u_macro_lower.A_CLK}),
  .enable       ({u_ring3.u_macro.A_MEN, u_ring2.u_macro.A_MEN, u_ring1.u_macro.A_MEN, u_ring0.u_macro.A_MEN,
                  u_tmpl.u_macro_upper.A_MEN, u_tmpl.u_macro_lower.A_MEN, u_cap1.u_macro_upper.A_MEN,
                  u_cap1.u_macro_lower.A_MEN, u_cap0.u_macro_upper.A_MEN, u_cap0.u_macro_lower.A_MEN}),
  .write_enable ({u_ring3.u_macro.A_WEN, u_ring2.u_macro.A_WEN, u_ring1.u_macro.A_WEN, u_ring0.u_macro.A_WEN,
                  u_tmpl.u_macro_upper.A_WEN, u_tmpl.u_macro_lower.A_WEN, u_cap1.u_macro_upper.A_WEN,
                  u_cap1.u_macro_lower.A_WEN, u_cap0.u_macro_upper.A_WEN, u_cap0.u_macro_lower.A_WEN}),
  .read_enable  ({u_ring3.u_macro.A_REN, u_ring2.u_macro.A_REN, u_ring1.u_macro.A_REN, u_ring0.u_macro.A_REN,
                  u_tmpl.u_macro_upper.A_REN, u_tmpl.u_macro_lower.A_REN, u_cap1.u_macro_upper.A_REN,
                  u_cap1.u_macro_lower.A_REN, u_cap0.u_macro_upper.A_REN, u_cap0.u_macro_lower.A_REN})
);
