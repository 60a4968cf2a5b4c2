// SPI mode 0, data bit 31-k of a read launched at rising edge 24+k
task automatic spi_transfer(input logic [47:0] bits_out, input int edges, output logic [31:0] bits_in);
  bits_in = '0;
  spi_cs_n = 1'b0;
  #(SCK_HALF);
  for (int edge_number = 1; edge_number <= edges; edge_number++) begin
    spi_mosi = (edge_number <= 48) ? bits_out[48 - edge_number] : 1'b0;
    #(SCK_HALF);
    spi_sck = 1'b1;
    #(SCK_HALF);
    spi_sck = 1'b0;
    if (edge_number >= 24 && edge_number <= 55) begin
      bits_in[55 - edge_number] = spi_miso;
    end
  end
  spi_mosi = 1'b0;
  #(SCK_HALF);
  spi_cs_n = 1'b1;
  #(2 * SCK_HALF);
endtask

task automatic spi_write(input logic [7:0] address, input logic [31:0] value);
  logic [31:0] ignored;
  spi_transfer({1'b0, 7'd0, address, value}, 48, ignored);
endtask

task automatic spi_read(input logic [7:0] address, output logic [31:0] value);
  spi_transfer({1'b1, 7'd0, address, 32'd0}, 56, value);
endtask
