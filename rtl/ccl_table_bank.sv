module ccl_table_bank
  import ccl_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic clk,

  input  logic       init_active,
  input  logic [7:0] init_row,
  input  logic       first_priority,

  input  logic        first_valid,
  input  logic [10:0] first_label,
  output logic        first_grant,
  input  logic        second_valid,
  input  logic [10:0] second_label,
  output logic        second_grant,
  output logic [1:0]  grant_source,

  input  logic        first_write,
  input  logic [10:0] first_write_label,
  input  logic [75:0] first_write_entry,
  input  logic        second_write,
  input  logic [10:0] second_write_label,
  input  logic [75:0] second_write_entry,

  output logic [75:0] rdata,

  input  bist_op_t    bist,
  output logic        bist_fail
);

  localparam logic [1:0] SOURCE_RAM = 2'd0;
  localparam logic [1:0] SOURCE_FIRST = 2'd1;
  localparam logic [1:0] SOURCE_SECOND = 2'd2;

  localparam logic [64:0] EMPTY_STATS = {11'd0, 11'h7ff, 11'd0, 11'h7ff, 21'd0};

  logic         first_here;
  logic         second_here;
  logic         write_first;
  logic         write_second;
  logic         writing;
  logic [7:0]   write_row;
  logic         first_hit;
  logic         second_hit;
  logic         first_can;
  logic         second_can;
  logic         read;
  logic [7:0]   read_row;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  // write-back of either port
  assign write_first = first_write && (first_write_label[2:0] == BANK);
  assign write_second = second_write && (second_write_label[2:0] == BANK);
  assign writing = write_first || write_second;
  assign write_row = write_first ? first_write_label[10:3] : second_write_label[10:3];

  // requests
  // a request to the row being written takes the entry from the writing port's combining
  // register, a request to another row waits for the macro
  assign first_here = first_valid && (first_label[2:0] == BANK) && !init_active;
  assign second_here = second_valid && (second_label[2:0] == BANK) && !init_active;
  assign first_hit = writing && (write_row == first_label[10:3]);
  assign second_hit = writing && (write_row == second_label[10:3]);
  assign first_can = first_here && (first_hit || !writing);
  assign second_can = second_here && (second_hit || !writing);

  // the port with priority holds the bank while it waits
  always_comb begin
    if (first_priority) begin
      first_grant = first_can;
      second_grant = second_can && !first_here;
    end else begin
      second_grant = second_can;
      first_grant = first_can && !second_here;
    end
  end

  always_comb begin
    if ((first_grant && first_hit) || (second_grant && second_hit)) begin
      grant_source = write_first ? SOURCE_FIRST : SOURCE_SECOND;
    end else begin
      grant_source = SOURCE_RAM;
    end
  end

  assign read = (first_grant && !first_hit) || (second_grant && !second_hit);
  assign read_row = first_grant ? first_label[10:3] : second_label[10:3];

  // macro
  assign ram_ce = init_active || writing || read;
  assign ram_we = init_active || writing;

  always_comb begin
    if (init_active) begin
      ram_addr = init_row;
      ram_wdata = {52'd0, EMPTY_STATS, init_row, BANK};
    end else begin
      ram_addr = writing ? write_row : read_row;
      ram_wdata = {52'd0, write_first ? first_write_entry : second_write_entry};
    end
  end

  assign rdata = ram_rdata[75:0];

  ccl_table_ram ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .bist(bist),
    .bist_fail(bist_fail)
  );

endmodule
