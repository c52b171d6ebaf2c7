// Enable levels and clock edges at the macro pins, published by the macro models for the testbenches
`ifndef MACRO_WATCH_PKG
`define MACRO_WATCH_PKG
package macro_watch_pkg;

  localparam int CHANNELS = 8;
  localparam int MACROS = 11;
  localparam int MIX = 10;

  // Macro order: u_post0 to u_post3, u_v2c0 to u_v2c3, u_chk0, u_chk1, u_mix
  logic [MACROS-1:0] read_enable [CHANNELS];
  logic [MACROS-1:0] write_enable [CHANNELS];
  int unsigned       clock_edges [CHANNELS][MACROS];
  int                models [CHANNELS][MACROS] = '{default: '{default: 0}};
  int                unplaced = 0;

  function automatic int digit_after(string path, string word);
    for (int i = 0; i + word.len() < path.len(); i++) begin
      if (path.substr(i, i + word.len() - 1) == word && path.getc(i + word.len()) inside {["0":"9"]}) begin
        return path.getc(i + word.len()) - "0";
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string word);
    for (int i = 0; i + word.len() <= path.len(); i++) begin
      if (path.substr(i, i + word.len() - 1) == word) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Channel and macro from an instance path such as tb.dut.u_chan3.u_chk1.u_macro. Netlists keep
  // the names with their own prefixes (u_u_chk1.u_macro), so the words are searched, not matched.
  function automatic int channel_of(string path);
    int channel;
    channel = digit_after(path, "chan");
    return (channel < 0) ? 0 : channel;
  endfunction

  function automatic int macro_of(string path);
    int number;
    number = digit_after(path, "post");
    if (number >= 0 && number < 4) return number;
    number = digit_after(path, "v2c");
    if (number >= 0 && number < 4) return 4 + number;
    number = digit_after(path, "chk");
    if (number >= 0 && number < 2) return 8 + number;
    if (contains(path, "mix")) return MIX;
    return -1;
  endfunction

  function automatic bit place(string path, output int channel, output int macro);
    channel = channel_of(path);
    macro = macro_of(path);
    if (macro < 0 || channel >= CHANNELS) begin
      unplaced++;
      return 1'b0;
    end
    models[channel][macro]++;
    return 1'b1;
  endfunction

endpackage
`endif
