// ----------------------------------------------------------------------------
// fakeram7_256x32.sv  Behavioural model of the 256x32 SRAM macro
// ----------------------------------------------------------------------------
// A read registers its address on the clock, as the macro does, and the word
// at that address drives rd_out until the next read. A write replaces the
// whole word (the macro has no write mask) and leaves the read address alone.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];
  logic [7:0]  read_address;

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      read_address <= addr_in;
  end

  assign rd_out = memory[read_address];

endmodule
