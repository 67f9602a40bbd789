// Clock-by-clock enable states and pin toggles of the ten SRAM macros, bound into graupel_pte.
`timescale 1ns/1ps

module macro_states (
  input wire [9:0]       clock_pin,
  input wire [9:0]       enable,
  input wire [9:0]       write_enable,
  input wire [9:0]       read_enable,
  input wire [9:0][7:0]  address,
  input wire [9:0][63:0] data_in,
  input wire [9:0][63:0] bit_mask
);

  localparam int MACROS = 10;
  localparam int PINS = 6;    // address, data in, bit mask, A_MEN, A_WEN, A_REN

  longint clocks [MACROS];
  longint states [MACROS][8];    // indexed by {A_MEN, A_WEN, A_REN}
  longint unknown [MACROS];      // an enable at x or z at the edge
  longint rises [MACROS][PINS];
  longint falls [MACROS][PINS];
  int     file;
  string  file_name;

  // OUTPUT FILE
  initial begin
    for (int m = 0; m < MACROS; m++) begin
      clocks[m] = 0;
      unknown[m] = 0;
      for (int s = 0; s < 8; s++)
        states[m][s] = 0;
      for (int p = 0; p < PINS; p++) begin
        rises[m][p] = 0;
        falls[m][p] = 0;
      end
    end
    if (!$value$plusargs("macro_states_file=%s", file_name))
      file_name = "macro_states.txt";
    file = $fopen(file_name, "w");
    if (file == 0)
      $fatal(1, "macro_states: cannot open %s", file_name);
    $fdisplay(file, "# time_ps then for each of %s: clocks %s %s",
              {"u_cap0.u_macro_lower u_cap0.u_macro_upper u_cap1.u_macro_lower u_cap1.u_macro_upper ",
               "u_tmpl.u_macro_lower u_tmpl.u_macro_upper u_ring0.u_macro u_ring1.u_macro u_ring2.u_macro ",
               "u_ring3.u_macro"},
              "state0 state1 state2 state3 state4 state5 state6 state7 unknown",
              "addr_rise addr_fall din_rise din_fall bm_rise bm_fall men_rise men_fall wen_rise wen_fall ren_rise ren_fall");
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro

    // STATE AT EACH MACRO CLOCK
    // The pins are read in the edge's first region, so they hold the values that the macro itself samples.
    always @(posedge clock_pin[m]) begin
      clocks[m] += 1;
      if ($isunknown({enable[m], write_enable[m], read_enable[m]}))
        unknown[m] += 1;
      else
        states[m][{enable[m], write_enable[m], read_enable[m]}] += 1;
    end

    // PIN TOGGLES
    // Only 0 to 1 and 1 to 0 are counted, so the pins' first settling from x is not.
    logic [7:0]  last_address;
    logic [63:0] last_data_in;
    logic [63:0] last_bit_mask;
    logic [2:0]  last_enables;

    always @(address[m]) begin
      rises[m][0] += $countones(address[m] & ~last_address);
      falls[m][0] += $countones(~address[m] & last_address);
      last_address = address[m];
    end

    always @(data_in[m]) begin
      rises[m][1] += $countones(data_in[m] & ~last_data_in);
      falls[m][1] += $countones(~data_in[m] & last_data_in);
      last_data_in = data_in[m];
    end

    always @(bit_mask[m]) begin
      rises[m][2] += $countones(bit_mask[m] & ~last_bit_mask);
      falls[m][2] += $countones(~bit_mask[m] & last_bit_mask);
      last_bit_mask = bit_mask[m];
    end

    always @(enable[m], write_enable[m], read_enable[m]) begin
      logic [2:0] now;
      now = {enable[m], write_enable[m], read_enable[m]};
      for (int p = 0; p < 3; p++) begin
        rises[m][3 + p] += (now[2 - p] === 1'b1 && last_enables[2 - p] === 1'b0);
        falls[m][3 + p] += (now[2 - p] === 1'b0 && last_enables[2 - p] === 1'b1);
      end
      last_enables = now;
    end

  end

  // RUNNING TOTALS
  // One line for every edge of the first macro's clock, written after every counter of that edge has moved.
  always @(posedge clock_pin[0]) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.001;
    $fwrite(file, "%0d", $rtoi(edge_time * 1000.0 + 0.5));
    for (int m = 0; m < MACROS; m++) begin
      $fwrite(file, " %0d", clocks[m]);
      for (int s = 0; s < 8; s++)
        $fwrite(file, " %0d", states[m][s]);
      $fwrite(file, " %0d", unknown[m]);
      for (int p = 0; p < PINS; p++)
        $fwrite(file, " %0d %0d", rises[m][p], falls[m][p]);
    end
    $fwrite(file, "\n");
  end

  final
    $fclose(file);

endmodule

bind graupel_pte macro_states u_macro_states (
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
                  u_cap1.u_macro_lower.A_REN, u_cap0.u_macro_upper.A_REN, u_cap0.u_macro_lower.A_REN}),
  .address      ({u_ring3.u_macro.A_ADDR, u_ring2.u_macro.A_ADDR, u_ring1.u_macro.A_ADDR,
                  u_ring0.u_macro.A_ADDR, u_tmpl.u_macro_upper.A_ADDR, u_tmpl.u_macro_lower.A_ADDR,
                  u_cap1.u_macro_upper.A_ADDR, u_cap1.u_macro_lower.A_ADDR, u_cap0.u_macro_upper.A_ADDR,
                  u_cap0.u_macro_lower.A_ADDR}),
  .data_in      ({32'd0, u_ring3.u_macro.A_DIN, 32'd0, u_ring2.u_macro.A_DIN, 32'd0, u_ring1.u_macro.A_DIN,
                  32'd0, u_ring0.u_macro.A_DIN, u_tmpl.u_macro_upper.A_DIN, u_tmpl.u_macro_lower.A_DIN,
                  32'd0, u_cap1.u_macro_upper.A_DIN, 32'd0, u_cap1.u_macro_lower.A_DIN,
                  32'd0, u_cap0.u_macro_upper.A_DIN, 32'd0, u_cap0.u_macro_lower.A_DIN}),
  .bit_mask     ({32'd0, u_ring3.u_macro.A_BM, 32'd0, u_ring2.u_macro.A_BM, 32'd0, u_ring1.u_macro.A_BM,
                  32'd0, u_ring0.u_macro.A_BM, u_tmpl.u_macro_upper.A_BM, u_tmpl.u_macro_lower.A_BM,
                  32'd0, u_cap1.u_macro_upper.A_BM, 32'd0, u_cap1.u_macro_lower.A_BM,
                  32'd0, u_cap0.u_macro_upper.A_BM, 32'd0, u_cap0.u_macro_lower.A_BM})
);
