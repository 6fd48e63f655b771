// AXI4-Lite slave

module axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite pins
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // register file access
  output logic        write_enable,
  output logic [5:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_mapped,
  output logic [5:0]  read_word,
  input  logic [31:0] read_data,
  input  logic        read_mapped
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic address_full;
  logic data_full;
  logic read_full;
  logic address_taken;
  logic data_taken;
  logic read_taken;
  logic bvalid_next;
  logic rvalid_next;

  // handshakes at this edge
  assign address_taken = s_axi_awready & s_axi_awvalid;
  assign data_taken    = s_axi_wready & s_axi_wvalid;
  assign read_taken    = s_axi_arready & s_axi_arvalid;

  // write once address and data are both held
  assign write_enable = address_full & data_full;

  assign bvalid_next = write_enable | (s_axi_bvalid & ~s_axi_bready);
  assign rvalid_next = read_full | (s_axi_rvalid & ~s_axi_rready);

  // write channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      address_full  <= 1'b0;
      data_full     <= 1'b0;
      write_word    <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
    end else begin
      if (address_taken) begin
        write_word <= s_axi_awaddr[7:2];
      end
      if (data_taken) begin
        write_data   <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      address_full <= (address_full | address_taken) & ~write_enable;
      data_full    <= (data_full | data_taken) & ~write_enable;

      // answer the write at the edge where it takes effect
      if (write_enable) begin
        s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      s_axi_bvalid <= bvalid_next;

      // reopen both channels after the response is taken
      s_axi_awready <= ~(address_full | address_taken) & ~bvalid_next;
      s_axi_wready  <= ~(data_full | data_taken) & ~bvalid_next;
    end
  end

  // read channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= '0;
      read_full     <= 1'b0;
      read_word     <= '0;
    end else begin
      if (read_taken) begin
        read_word <= s_axi_araddr[7:2];
      end
      read_full <= read_taken;

      // sample the register one edge after the address handshake
      if (read_full) begin
        s_axi_rdata <= read_mapped ? read_data : '0;
        s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      s_axi_rvalid  <= rvalid_next;
      s_axi_arready <= ~(read_full | read_taken) & ~rvalid_next;
    end
  end

endmodule
