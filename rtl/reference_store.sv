// Reference store
module reference_store #(
  parameter int LANES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        table_write,
  input  logic                        table_write_pair,
  input  logic [$clog2(LANES/4)-1:0]  table_write_column,
  input  logic [5:0]                  table_write_address,
  input  logic [255:0]                table_write_data,

  input  logic                        table_read,
  input  logic                        table_read_pair,
  input  logic [5:0]                  table_read_address,
  output logic [64*LANES-1:0]         table_read_data
);

  localparam int COLUMNS = LANES / 4;
  localparam int COLUMN_BITS = $clog2(COLUMNS);

  // Write registers, one set beside each column. They are the write-data
  // registers of the column's two SRAMs and load one cycle ahead of the
  // strobe. A column loads again a whole word (104 cycles) later at the
  // earliest, so the write data never change at a write strobe.
  logic [1:0]   write_strobe [COLUMNS];
  logic [5:0]   write_address [COLUMNS];
  logic [255:0] write_data [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_write
    logic         selected;
    logic         load_clock;
    logic [5:0]   address;
    logic [255:0] data;

    assign selected = table_write && table_write_column == COLUMN_BITS'(column);

    clock_gate load_gate (
      .clk        (clk),
      .enable     (selected | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (load_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_strobe[column] <= '0;
      end else begin
        write_strobe[column] <= selected ? 2'b01 << table_write_pair : 2'b00;
      end
    end

    always_ff @(posedge load_clock) begin
      address <= table_write_address;
      data <= table_write_data;
    end

    assign write_address[column] = address;
    assign write_data[column] = data;
  end

  // SRAMs, bank 0 and bank 1 of one SRAM per column
  logic [255:0] read_word [2*COLUMNS];
  logic [1:0]   read_select;

  assign read_select = table_read ? 2'b01 << table_read_pair : 2'b00;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
      logic strobe;

      assign strobe = write_strobe[column][bank];

      sram_64x256 memory (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (read_select[bank] | strobe),
        .write     (strobe),
        .address   (strobe ? write_address[column] : table_read_address),
        .write_data(write_data[column]),
        .read_data (read_word[COLUMNS*bank+column])
      );

      no_read_at_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(read_select[bank] && strobe));
    end
  end

  // Select the bank and register the read, column C feeding lanes 4C to 4C+3
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_read
    logic read_bank;

    always_ff @(posedge clk) begin
      read_bank <= table_read_pair;
    end

    always_ff @(posedge clk) begin
      table_read_data[256*column +: 256] <= read_bank ? read_word[COLUMNS+column] : read_word[column];
    end
  end

  write_strobe_apart: assert property (@(posedge clk) disable iff (!rst_n)
    table_write |=> !table_write);

endmodule
