module oc_uniform
  import oc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // grants registered at g
  input  logic [1:0]             grant_read,
  input  logic [1:0]             grant_write,
  input  logic [2*8-1:0]         grant_word,
  input  logic [2*ENTRY_W-1:0]   grant_entry,
  input  logic [2*3-1:0]         grant_source,
  input  logic [1:0]             grant_half,

  // apb write word, held while the write is pending
  input  logic [7:0]             write_word,
  input  logic [63:0]            write_data,

  // broadcast to the partitions
  output logic [1:0]             uni_valid,
  output logic [2*ENTRY_W-1:0]   uni_entry,
  output logic [2*3-1:0]         uni_source,
  output logic [1:0]             uni_half,
  output logic [2*64-1:0]        uni_data
);

  logic [1:0]       memory_enable;
  logic [1:0]       memory_write;
  logic [1:0][7:0]  memory_address;

  // every macro input comes from a clk register, because the macros keep
  // their words through reset and a reset between edges would break their
  // setup and hold
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      memory_write[m] = grant_write[m];
      memory_enable[m] = grant_read[m] | memory_write[m];
      memory_address[m] = grant_write[m] ? write_word : grant_word[8*m +: 8];
    end
  end

  // the macros capture the address at g+1
  oc_sram_256x64 u_sram0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (write_data),
    .read_data  (uni_data[63:0])
  );

  oc_sram_256x64 u_sram1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (write_data),
    .read_data  (uni_data[127:64])
  );

  // read tags at g+1, beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uni_valid <= '0;
    end else begin
      uni_valid <= grant_read;
    end
  end

  always_ff @(posedge clk) begin
    uni_entry <= grant_entry;
    uni_source <= grant_source;
    uni_half <= grant_half;
  end

endmodule
