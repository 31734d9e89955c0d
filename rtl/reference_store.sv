// Reference store
module reference_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         table_write,
  input  logic         table_write_pair,
  input  logic         table_write_column,
  input  logic [5:0]   table_write_address,
  input  logic [255:0] table_write_data,

  input  logic         table_read,
  input  logic         table_read_pair,
  input  logic [5:0]   table_read_address,
  output logic [511:0] table_read_data
);

  // Write strobes and address, one strobe per SRAM in the order A0, B0, A1, B1
  // The builder's word register serves as the write-data register of all
  // four SRAMs, because it holds each word for far longer than the write.
  logic [3:0] write_select;
  logic [3:0] write_strobe;
  logic [5:0] write_address;

  assign write_select = 4'b0001 << {table_write_pair, table_write_column};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= '0;
    end else begin
      write_strobe <= table_write ? write_select : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      write_address <= table_write_address;
    end
  end

  // SRAMs
  logic [3:0]   read_select;
  logic [255:0] read_word [4];

  assign read_select = table_read ? (table_read_pair ? 4'b1100 : 4'b0011) : 4'b0000;

  for (genvar m = 0; m < 4; m++) begin : gen_memory
    sram_64x256 memory (
      .clk       (clk),
      .enable    (read_select[m] | write_strobe[m]),
      .write     (write_strobe[m]),
      .address   (write_strobe[m] ? write_address : table_read_address),
      .write_data(table_write_data),
      .read_data (read_word[m])
    );
  end

  // Select the pair and register the read
  logic read_pair;

  always_ff @(posedge clk) begin
    read_pair <= table_read_pair;
  end

  always_ff @(posedge clk) begin
    if (read_pair) begin
      table_read_data <= {read_word[3], read_word[2]};
    end else begin
      table_read_data <= {read_word[1], read_word[0]};
    end
  end

  write_strobe_apart: assert property (@(posedge clk) disable iff (!rst_n)
    table_write |=> !table_write);

  no_read_at_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (read_select & write_strobe) == 4'b0000);

endmodule
