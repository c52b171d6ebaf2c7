// Base matrix of the code: circulant shift per layer and block column, -1 where none
package ldpc_code_pkg;

  function automatic logic [5:0] shift_entry(input logic [1:0] layer, input logic [5:0] column);
    logic [35:0][5:0] row;
    logic [63:0][5:0] padded;

    // Each row lists column 35 first, 63 marks a missing circulant
    case (layer)
      2'd0: row = {6'd1, 6'd63, 6'd6, 6'd1, 6'd63, 6'd5, 6'd21, 6'd63, 6'd1, 6'd25, 6'd63, 6'd2,
                   6'd21, 6'd63, 6'd13, 6'd5, 6'd63, 6'd9, 6'd17, 6'd63, 6'd7, 6'd22, 6'd63, 6'd15,
                   6'd30, 6'd63, 6'd7, 6'd6, 6'd63, 6'd6, 6'd4, 6'd63, 6'd13, 6'd19, 6'd63, 6'd24};
      2'd1: row = {6'd63, 6'd30, 6'd12, 6'd63, 6'd27, 6'd12, 6'd63, 6'd9, 6'd2, 6'd63, 6'd26, 6'd25,
                   6'd63, 6'd3, 6'd3, 6'd63, 6'd4, 6'd14, 6'd63, 6'd12, 6'd31, 6'd63, 6'd17, 6'd13,
                   6'd63, 6'd24, 6'd21, 6'd63, 6'd0, 6'd22, 6'd63, 6'd9, 6'd8, 6'd63, 6'd16, 6'd26};
      2'd2: row = {6'd31, 6'd24, 6'd63, 6'd63, 6'd12, 6'd63, 6'd23, 6'd17, 6'd63, 6'd5, 6'd12, 6'd63,
                   6'd16, 6'd10, 6'd63, 6'd23, 6'd1, 6'd63, 6'd7, 6'd15, 6'd63, 6'd5, 6'd28, 6'd63,
                   6'd4, 6'd20, 6'd63, 6'd19, 6'd5, 6'd63, 6'd21, 6'd19, 6'd63, 6'd30, 6'd31, 6'd63};
      default: row = {6'd20, 6'd14, 6'd29, 6'd28, 6'd22, 6'd14, 6'd5, 6'd21, 6'd2, 6'd1, 6'd5, 6'd26,
                      6'd7, 6'd10, 6'd1, 6'd7, 6'd7, 6'd2, 6'd14, 6'd1, 6'd21, 6'd20, 6'd31, 6'd26,
                      6'd5, 6'd15, 6'd13, 6'd18, 6'd25, 6'd27, 6'd30, 6'd6, 6'd18, 6'd22, 6'd25, 6'd2};
    endcase
    padded = {{28{6'd63}}, row};
    return padded[column];
  endfunction

  // Circulant present at this layer and column
  function automatic logic has_circulant(input logic [1:0] layer, input logic [5:0] column);
    return shift_entry(layer, column) != 6'd63;
  endfunction

  // Rotation amount S[l][c], 0 where there is no circulant
  function automatic logic [4:0] circulant_shift(input logic [1:0] layer, input logic [5:0] column);
    logic [5:0] entry;
    entry = shift_entry(layer, column);
    return (entry == 6'd63) ? 5'd0 : entry[4:0];
  endfunction

endpackage
