// Fetch return reduction over the eight banks, column by column along the spine.
module tic_return_reduce
  import tic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // BANK RETURNS
  input  logic [BANKS-1:0] ret_valid,
  input  logic [BANKS-1:0][2:0] ret_status,
  input  logic [BANKS-1:0][1:0] ret_way,
  input  logic [BANKS-1:0][255:0] ret_data,
  input  logic [BANKS-1:0][7:0] ret_parity,

  // REDUCED RETURN
  output logic valid,
  output logic [2:0] status,
  output logic [1:0] way,
  output logic [255:0] data,
  output logic [7:0] parity
);

  // LANE OWNERS
  // A lane is registered in the column above its pins. The narrow pins take the west third of the
  // south edge, so lanes 0 to 7 stand under column 1, lanes 8 to 19 under column 2 and lanes 20 to 31
  // under column 3. Column 0 owns no lane.
  function automatic int first_lane(int column);
    case (column)
      0, 1: return 0;
      2: return 8;
      3: return 20;
      default: return 32;
    endcase
  endfunction

  // COLUMNS
  // Each lane crosses every cut between columns once, as a running OR toward its owner. A column hands
  // all its lanes to both neighbours, and each neighbour takes only the lanes that run its way. Entry
  // c + 1 of a lane chain and entry c of a westward chain come from column c, and the entries beyond
  // the ends of the spine are zero.
  logic [5:0][255:0] chain_data;
  logic [5:0][7:0] chain_parity;
  logic [4:0] westward_valid;
  logic [4:0][2:0] westward_status;
  logic [4:0][1:0] westward_way;

  assign chain_data[0] = '0;
  assign chain_parity[0] = '0;
  assign chain_data[5] = '0;
  assign chain_parity[5] = '0;
  assign westward_valid[4] = 1'b0;
  assign westward_status[4] = '0;
  assign westward_way[4] = '0;

  for (genvar column = 0; column < 4; column++) begin : g_column
    tic_return_column #(
      .COLUMN(column),
      .FIRST_LANE(first_lane(column)),
      .END_LANE(first_lane(column + 1))
    ) u_column (
      .clk(clk),
      .ret_valid({ret_valid[column+4], ret_valid[column]}),
      .ret_status({ret_status[column+4], ret_status[column]}),
      .ret_way({ret_way[column+4], ret_way[column]}),
      .ret_data({ret_data[column+4], ret_data[column]}),
      .ret_parity({ret_parity[column+4], ret_parity[column]}),
      .from_west_data(chain_data[column]),
      .from_west_parity(chain_parity[column]),
      .from_east_data(chain_data[column+2]),
      .from_east_parity(chain_parity[column+2]),
      .from_east_valid(westward_valid[column+1]),
      .from_east_status(westward_status[column+1]),
      .from_east_way(westward_way[column+1]),
      .to_west_valid(westward_valid[column]),
      .to_west_status(westward_status[column]),
      .to_west_way(westward_way[column]),
      .data(chain_data[column+1]),
      .parity(chain_parity[column+1])
    );

    for (genvar lane = first_lane(column); lane < first_lane(column + 1); lane++) begin : g_lane
      assign data[8*lane +: 8] = chain_data[column+1][8*lane +: 8];
    end

    for (genvar word = first_lane(column) / 4; word < first_lane(column + 1) / 4; word++) begin : g_word
      assign parity[word] = chain_parity[column+1][word];
    end
  end

  // STATUS AND WAY
  logic valid_q;
  logic [2:0] status_q;
  logic [1:0] way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      status_q <= '0;
      way_q <= '0;
    end else begin
      valid_q <= westward_valid[0];
      status_q <= westward_status[0];
      way_q <= westward_way[0];
    end
  end

  assign valid = valid_q;
  assign status = status_q;
  assign way = way_q;

endmodule
