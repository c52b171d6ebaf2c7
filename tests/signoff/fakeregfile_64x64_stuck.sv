// 64x64 register file model with one planted stuck-at cell, for the MBIST check's bad run.
// It replaces the behavioural model in that run only. The fault sits in the instance whose
// hierarchical name contains +stuck_macro=TEXT (backslashes and spaces ignored), at
// +stuck_address, +stuck_bit, stuck at +stuck_value. Every other instance is fault-free.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  logic        faulty = 1'b0;
  int          stuck_address = 0;
  int          stuck_bit = 0;
  int          stuck_value = 0;

  function automatic string squeeze(string text);
    string out;
    out = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") out = {out, text.substr(i, i)};
    end
    return out;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string target;
    string here;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      here = squeeze($sformatf("%m"));
      if (contains(here, squeeze(target))) begin
        faulty = 1'b1;
        void'($value$plusargs("stuck_address=%d", stuck_address));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("stuck_value=%d", stuck_value));
        $display("fault: %s address %0d bit %0d stuck at %0d", here, stuck_address, stuck_bit,
                 stuck_value);
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The stuck cell reads back its fixed value whatever was written
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (faulty && raddr_in == 6'(stuck_address)) rdata_out[stuck_bit] <= 1'(stuck_value);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
