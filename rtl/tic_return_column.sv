// Fetch return of one column, with the registers of the byte lanes it owns.
(* keep_hierarchy *)
module tic_return_column #(
  parameter int COLUMN = 0,
  parameter int FIRST_LANE = 0,             // first lane registered here
  parameter int END_LANE = 0                // lanes from here on pass east
) (
  // Column 0 owns no lane and registers nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk,
  /* verilator lint_on UNUSEDSIGNAL */

  // BANK RETURNS
  input  logic [1:0] ret_valid,             // [row]
  input  logic [1:0][2:0] ret_status,
  input  logic [1:0][1:0] ret_way,
  input  logic [1:0][255:0] ret_data,
  input  logic [1:0][7:0] ret_parity,

  // A lane uses the running OR of one side only, or none at the ends of the spine.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] from_west_data,
  input  logic [7:0] from_west_parity,
  input  logic [255:0] from_east_data,
  input  logic [7:0] from_east_parity,
  input  logic from_east_valid,
  input  logic [2:0] from_east_status,
  input  logic [1:0] from_east_way,
  /* verilator lint_on UNUSEDSIGNAL */

  // STATUS AND WAY TOWARD THE WEST END
  output logic to_west_valid,
  output logic [2:0] to_west_status,
  output logic [1:0] to_west_way,

  // Each lane leaves as its running OR toward its owner, or from its register in the owner.
  output logic [255:0] data,
  output logic [7:0] parity
);

  // OR OF THE TWO BANKS
  // An OR selects the answering bank, because idle banks drive zero.
  logic [255:0] column_data;
  logic [7:0] column_parity;

  assign column_data = ret_data[0] | ret_data[1];
  assign column_parity = ret_parity[0] | ret_parity[1];

  // NEIGHBOURS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] west_data;
  logic [7:0] west_parity;
  logic [255:0] east_data;
  logic [7:0] east_parity;
  /* verilator lint_on UNUSEDSIGNAL */
  logic east_valid;
  logic [2:0] east_status;
  logic [1:0] east_way;

  assign west_data = (COLUMN > 0) ? from_west_data : '0;
  assign west_parity = (COLUMN > 0) ? from_west_parity : '0;
  assign east_data = (COLUMN < 3) ? from_east_data : '0;
  assign east_parity = (COLUMN < 3) ? from_east_parity : '0;
  assign east_valid = (COLUMN < 3) ? from_east_valid : 1'b0;
  assign east_status = (COLUMN < 3) ? from_east_status : '0;
  assign east_way = (COLUMN < 3) ? from_east_way : '0;

  // STATUS AND WAY
  assign to_west_valid = ret_valid[0] | ret_valid[1] | east_valid;
  assign to_west_status = ret_status[0] | ret_status[1] | east_status;
  assign to_west_way = ret_way[0] | ret_way[1] | east_way;

  // BYTE LANES
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    if (lane < FIRST_LANE) begin : g_west
      assign data[8*lane +: 8] = column_data[8*lane +: 8] | east_data[8*lane +: 8];
    end else if (lane >= END_LANE) begin : g_east
      assign data[8*lane +: 8] = column_data[8*lane +: 8] | west_data[8*lane +: 8];
    end else begin : g_own
      logic [7:0] data_q;

      always_ff @(posedge clk) begin
        data_q <= column_data[8*lane +: 8] | west_data[8*lane +: 8] | east_data[8*lane +: 8];
      end

      assign data[8*lane +: 8] = data_q;
    end
  end

  // WORD PARITY
  // Word w covers lanes 4w to 4w + 3 and goes with them.
  for (genvar word = 0; word < 8; word++) begin : g_word
    if (4 * word < FIRST_LANE) begin : g_west
      assign parity[word] = column_parity[word] | east_parity[word];
    end else if (4 * word >= END_LANE) begin : g_east
      assign parity[word] = column_parity[word] | west_parity[word];
    end else begin : g_own
      logic parity_q;

      always_ff @(posedge clk) begin
        parity_q <= column_parity[word] | west_parity[word] | east_parity[word];
      end

      assign parity[word] = parity_q;
    end
  end

endmodule
