module fifo_storage #(
  parameter int WIDTH = 8,
  parameter int ROW_BITS = 2,
  parameter int COLUMN_BITS = 3
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            write,
  input  logic [ROW_BITS+COLUMN_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]                write_data,
  input  logic [(1<<ROW_BITS)-1:0]        read_row,
  input  logic [(1<<COLUMN_BITS)-1:0]     read_column,
  output logic [WIDTH-1:0]                read_data
);

  localparam int ROWS = 1 << ROW_BITS;
  localparam int COLUMNS = 1 << COLUMN_BITS;
  localparam int DEPTH = ROWS * COLUMNS;

  logic [WIDTH-1:0] entry [DEPTH];

  // one clock gate per row; an entry of the row loads only when its column is written
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_address[ROW_BITS+COLUMN_BITS-1:COLUMN_BITS] == r[ROW_BITS-1:0])),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    for (genvar c = 0; c < COLUMNS; c++) begin : g_entry
      logic [WIDTH-1:0] value;

      always_ff @(posedge row_clk) begin
        if (write_address[COLUMN_BITS-1:0] == c[COLUMN_BITS-1:0]) begin
          value <= write_data;
        end
      end

      assign entry[r * COLUMNS + c] = value;
    end
  end

  // read through one-hot row and column selects kept by the reader
  always_comb begin
    read_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        read_data = read_data | ({WIDTH{read_row[r] && read_column[c]}} & entry[r * COLUMNS + c]);
      end
    end
  end

endmodule
