module lpe_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_fire;
  logic             skid_next;

  assign in_fire = in_valid & in_ready;
  assign out_fire = main_valid & out_ready;
  assign skid_next = skid_valid ? ~(out_fire | ~main_valid) : (in_fire & main_valid & ~out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_fire || !main_valid) begin
        main_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
    end
  end

  // data registers have no reset
  always_ff @(posedge clk) begin
    if (out_fire || !main_valid) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (in_fire && main_valid && !out_ready && !skid_valid) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
