module dist_table (
  input  logic        clk,
  input  logic        rst,

  input  logic        fetch_req,
  input  logic [7:0]  fetch_addr,
  output logic [63:0] fetch_data,

  input  logic        tab_req,
  input  logic        tab_we,
  input  logic [7:0]  tab_addr,
  input  logic [63:0] tab_wdata,
  output logic        tab_ack,
  output logic [63:0] tab_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ANSWER = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  logic [1:0]  state;
  logic        ring_access;
  logic [63:0] read_data;

  // grid fetches first, ring accesses in free cycles
  assign ring_access = state == IDLE && tab_req && !fetch_req;

  // a request still high after its acknowledge is not served again
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: state <= ring_access ? ANSWER : IDLE;
        ANSWER: state <= tab_req ? RELEASE : IDLE;
        default: state <= tab_req ? RELEASE : IDLE;
      endcase
    end
  end

  sram_sp_256x64 u_ram (
    .clk          (clk),
    .enable       (fetch_req || ring_access),
    .write_enable (ring_access && tab_we),
    .address      (fetch_req ? fetch_addr : tab_addr),
    .write_data   (tab_wdata),
    .read_data    (read_data)
  );

  assign fetch_data = read_data;
  assign tab_rdata = read_data;
  assign tab_ack = state == ANSWER;

endmodule
