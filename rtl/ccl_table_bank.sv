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

  input  logic        first_write,
  input  logic [10:0] first_write_label,
  input  logic [2:0]  first_write_op,
  input  logic [10:0] first_write_parent,
  input  logic [64:0] first_write_stats,
  input  logic        second_write,
  input  logic [10:0] second_write_label,
  input  logic [2:0]  second_write_op,
  input  logic [10:0] second_write_parent,
  input  logic [64:0] second_write_stats,

  output logic [75:0] rdata,
  output logic [75:0] held_entry,
  output logic        stage_combined,

  input  bist_op_t    bist,
  output logic        bist_fail
);

  localparam logic [2:0] OP_FOLD = 3'd1;
  localparam logic [2:0] OP_LINK = 3'd2;
  localparam logic [2:0] OP_COMPRESS = 3'd3;
  localparam logic [2:0] OP_WALK = 3'd4;

  localparam logic [64:0] EMPTY_STATS = {11'd0, 11'h7ff, 11'd0, 11'h7ff, 21'd0};

  logic         first_here;
  logic         second_here;
  logic         writing;
  logic [7:0]   write_row;
  logic         first_hit;
  logic         second_hit;
  logic         first_can;
  logic         second_can;
  logic         read;
  logic         combining;
  logic [2:0]   write_op;
  logic [10:0]  write_label;
  logic [10:0]  write_parent;
  logic [64:0]  write_stats;
  logic [64:0]  folded_stats;
  logic [75:0]  old_entry;
  logic [75:0]  new_entry;
  logic [7:0]   read_row;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  // write-back of either port
  assign writing = first_write || second_write;
  assign write_row = first_write ? first_write_label[10:3] : second_write_label[10:3];

  // requests
  // a request to the row being written takes the entry from the combining register, a
  // request to another row waits for the macro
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

  assign combining = (first_grant && first_hit) || (second_grant && second_hit);
  assign read = (first_grant && !first_hit) || (second_grant && !second_hit);
  assign read_row = first_grant ? first_label[10:3] : second_label[10:3];

  always_ff @(posedge clk) begin
    stage_combined <= combining;
  end

  // read-modify-write
  // each bank folds its own read data, so the write data never crosses the table
  assign rdata = ram_rdata[75:0];
  assign old_entry = stage_combined ? held_entry : rdata;
  assign write_op = first_write ? first_write_op : second_write_op;
  assign write_label = first_write ? first_write_label : second_write_label;
  assign write_parent = first_write ? first_write_parent : second_write_parent;
  assign write_stats = first_write ? first_write_stats : second_write_stats;

  ccl_stats_merge fold_merge (
    .first(old_entry[75:11]),
    .second(write_stats),
    .third(EMPTY_STATS),
    .sum(folded_stats)
  );

  always_comb begin
    case (write_op)
      OP_FOLD: new_entry = {folded_stats, old_entry[10:0]};
      OP_LINK: new_entry = {EMPTY_STATS, write_parent};
      OP_COMPRESS: new_entry = {old_entry[75:11], write_parent};
      OP_WALK: new_entry = {EMPTY_STATS, write_label};
      default: new_entry = old_entry;
    endcase
  end

  // combining register
  always_ff @(posedge clk) begin
    held_entry <= new_entry;
  end

  // macro
  assign ram_ce = init_active || writing || read;
  assign ram_we = init_active || writing;

  always_comb begin
    if (init_active) begin
      ram_addr = init_row;
      ram_wdata = {52'd0, EMPTY_STATS, init_row, BANK};
    end else begin
      ram_addr = writing ? write_row : read_row;
      ram_wdata = {52'd0, new_entry};
    end
  end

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
