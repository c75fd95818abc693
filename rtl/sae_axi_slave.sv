// ============================================================================
// sae_axi_slave.sv  AXI4-Lite slave, one access at a time
// ============================================================================

module sae_axi_slave (
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        core_rst_n,
    input  logic        core_rst_sync_n,

    // AXI4-Lite
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // register file request
    output logic        request,
    output logic        request_write,
    output logic [9:0]  request_address,
    output logic [31:0] request_data,
    output logic [3:0]  request_strobe,
    input  logic        acknowledge,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    // ------------------------------------------------------------------------
    // Reset and core state
    // ------------------------------------------------------------------------

    // axi_rst_n is sampled as data, so the slave's reset asserts and releases
    // on clock edges and never changes the request toggle between edges.
    logic bus_active;
    logic core_active;

    sae_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk   (axi_clk),
        .rst_n (1'b1),
        .d     (axi_rst_n),
        .q     (bus_active)
    );

    sae_sync #(
        .WIDTH (1)
    ) u_core_sync (
        .clk   (axi_clk),
        .rst_n (1'b1),
        .d     (core_rst_sync_n),
        .q     (core_active)
    );

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    logic write_accept;
    logic read_accept;
    logic confirm_first;
    logic confirm_second;
    logic confirm_write;
    logic waiting;
    logic write_response;
    logic read_response;

    // No transfer is taken while either reset is low, nor before the slave
    // has seen the core out of reset. The ready outputs are gated with the raw
    // resets, so that they fall at once, but no flop of the slave reads a raw
    // reset as data: a handshake on the slave's own state is held for two
    // edges, until the synchronizers show both resets as they were sampled at
    // the handshake edge, and is carried to the register file only if both
    // were high then. The master saw ready high at that edge exactly when both
    // resets were high before it, so both sides agree on every handshake while
    // each reset falls within its budget after an axi_clk edge (interface
    // specification, section 3.1).
    logic idle;
    logic start_write;
    logic start_read;
    logic write_handshake;
    logic read_handshake;
    logic confirmed;
    logic completed;

    assign idle            = ~(write_accept | read_accept | confirm_first | confirm_second | waiting |
                               write_response | read_response);
    assign start_write     = idle & core_active & s_axi_awvalid & s_axi_wvalid;
    assign start_read      = idle & core_active & s_axi_arvalid & ~start_write;
    assign write_handshake = write_accept & core_active & s_axi_awvalid & s_axi_wvalid;
    assign read_handshake  = read_accept & core_active & s_axi_arvalid;
    assign confirmed       = confirm_second & core_active;
    assign completed       = waiting & (acknowledge == request);

    // bus_active and core_active are each two edges behind the reset that
    // they sample, so at the edge that ends confirm_second they show the
    // resets as they were at the handshake edge. A low axi_rst_n then has
    // already cleared the slave through bus_active; a low core_rst_n drops the
    // handshake, which the master did not see.
    //
    // The request toggle resets to 0 so that it starts from a known level. A
    // toggle that this makes is taken by the register file as a read, which
    // changes nothing.
    always_ff @(posedge axi_clk) begin
        if (!bus_active) begin
            write_accept   <= 1'b0;
            read_accept    <= 1'b0;
            confirm_first  <= 1'b0;
            confirm_second <= 1'b0;
            confirm_write  <= 1'b0;
            waiting        <= 1'b0;
            write_response <= 1'b0;
            read_response  <= 1'b0;
            request        <= 1'b0;
            request_write  <= 1'b0;
        end else begin
            write_accept   <= start_write | (write_accept & ~write_handshake);
            read_accept    <= start_read | (read_accept & ~read_handshake);
            confirm_first  <= write_handshake | read_handshake;
            confirm_second <= confirm_first;
            waiting        <= confirmed | (waiting & ~completed);
            write_response <= (completed & request_write) | (write_response & ~s_axi_bready);
            read_response  <= (completed & ~request_write) | (read_response & ~s_axi_rready);
            if (write_handshake || read_handshake) begin
                confirm_write <= write_handshake;
            end
            if (confirmed) begin
                request       <= ~request;
                request_write <= confirm_write;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held request and response
    // ------------------------------------------------------------------------

    logic        error;
    logic [31:0] read_data;

    always_ff @(posedge axi_clk) begin
        if (write_handshake) begin
            request_address <= s_axi_awaddr[11:2];
            request_data    <= s_axi_wdata;
            request_strobe  <= s_axi_wstrb;
        end else if (read_handshake) begin
            request_address <= s_axi_araddr[11:2];
        end
    end

    always_ff @(posedge axi_clk) begin
        if (completed) begin
            error <= response_error;
        end
        if (completed && !request_write) begin
            read_data <= response_data;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // Ready falls with either raw reset, valid with axi_rst_n alone, so a
    // response to a request taken in core reset still goes out as SLVERR.
    assign s_axi_awready = write_accept & core_active & axi_rst_n & core_rst_n;
    assign s_axi_wready  = write_accept & core_active & axi_rst_n & core_rst_n;
    assign s_axi_arready = read_accept & core_active & axi_rst_n & core_rst_n;
    assign s_axi_bvalid  = write_response & axi_rst_n;
    assign s_axi_rvalid  = read_response & axi_rst_n;

    assign s_axi_bresp = {error, 1'b0};
    assign s_axi_rresp = {error, 1'b0};
    assign s_axi_rdata = read_data;

endmodule
