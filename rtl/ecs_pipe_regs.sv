// Register window of one pipeline.
module ecs_pipe_regs (
  input  logic             clk,
  input  logic             rst,

  // REGISTER BUS
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  // READ SOURCES
  input  logic             sweep,
  input  logic             runnable,
  input  logic [19:0]      vtime,
  input  logic [31:0]      credits,
  input  logic [31:0]      empty_strobes,
  input  logic [31:0]      parity_drops,
  input  logic [31:0]      overruns,
  input  logic [15:0][19:0] profile,
  input  logic [9:0]       flow_select,
  input  logic             flow_record_done,
  input  logic [25:0]      flow_record,

  // WRITES
  output logic             profile_write,
  output logic [3:0]       profile_index,
  output logic [19:0]      profile_data,
  output logic             select_write,
  output logic [9:0]       select_data
);

  logic [5:0]  word;
  logic [31:0] read_value;

  assign word = reg_addr[7:2];

  // WRITE DECODE
  assign profile_write = reg_req & reg_write & (word[5:4] == 2'b01);
  assign profile_index = word[3:0];
  assign profile_data = reg_wdata[19:0];
  assign select_write = reg_req & reg_write & (word == 6'h20);
  assign select_data = reg_wdata[9:0];

  // READ
  always_comb begin
    read_value = '0;
    case (word)
      6'h00: read_value = {30'd0, runnable, sweep};
      6'h01: read_value = {12'd0, vtime};
      6'h02: read_value = credits;
      6'h03: read_value = empty_strobes;
      6'h04: read_value = parity_drops;
      6'h05: read_value = overruns;
      6'h20: read_value = {22'd0, flow_select};
      6'h21: read_value = {flow_record_done, 5'd0, flow_record};
      default: begin
        if (word[5:4] == 2'b01) begin
          read_value = {12'd0, profile[word[3:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (reg_req) begin
      reg_rdata <= read_value;
    end
  end

endmodule
