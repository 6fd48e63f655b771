// Vectoring CORDIC

module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               start,
  input  logic signed [45:0] x_in,
  input  logic signed [45:0] y_in,
  output logic               done,
  output logic signed [15:0] angle
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    SHIFT,
    FOLD,
    ROTATE
  } step_t;

  step_t              step;
  logic        [4:0]  scale;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic signed [17:0] z;
  logic        [3:0]  iteration;

  logic        [45:0] magnitude;
  logic        [5:0]  length;
  logic signed [25:0] x_scaled;
  logic signed [25:0] y_scaled;
  logic signed [25:0] x_step;
  logic signed [25:0] y_step;
  logic        [13:0] table_value;

  // Find the bit length of the larger magnitude. The inputs must hold from
  // start to done.
  always_comb begin
    magnitude = (x_in[45] ? 46'(-x_in) : 46'(x_in)) | (y_in[45] ? 46'(-y_in) : 46'(y_in));
    length = '0;
    for (int i = 0; i < 46; i++) begin
      if (magnitude[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  assign x_scaled = 26'(x_in >>> scale);
  assign y_scaled = 26'(y_in >>> scale);

  // Arctangent table in 2**-16 turns
  always_comb begin
    case (iteration)
      4'd0:    table_value = 14'd8192;
      4'd1:    table_value = 14'd4836;
      4'd2:    table_value = 14'd2555;
      4'd3:    table_value = 14'd1297;
      4'd4:    table_value = 14'd651;
      4'd5:    table_value = 14'd326;
      4'd6:    table_value = 14'd163;
      4'd7:    table_value = 14'd81;
      4'd8:    table_value = 14'd41;
      4'd9:    table_value = 14'd20;
      4'd10:   table_value = 14'd10;
      4'd11:   table_value = 14'd5;
      4'd12:   table_value = 14'd3;
      4'd13:   table_value = 14'd1;
      4'd14:   table_value = 14'd1;
      default: table_value = 14'd0;
    endcase
  end

  assign x_step = x >>> iteration;
  assign y_step = y >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= IDLE;
      scale     <= '0;
      x         <= '0;
      y         <= '0;
      z         <= '0;
      iteration <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (flush) begin
        step <= IDLE;
      end else begin
        case (step)
          IDLE: begin
            if (start) begin
              step <= SCALE;
            end
          end

          // Scale both parts into 22 bits
          SCALE: begin
            scale <= (length > 6'd22) ? 5'(length - 6'd22) : 5'd0;
            step  <= SHIFT;
          end

          SHIFT: begin
            x    <= x_scaled;
            y    <= y_scaled;
            step <= FOLD;
          end

          // Fold the left half plane onto the right
          FOLD: begin
            if (x < 0) begin
              x <= -x;
              y <= -y;
              z <= 18'sd32768;
            end else begin
              z <= '0;
            end
            iteration <= '0;
            step      <= ROTATE;
          end

          // Drive y towards zero, one iteration a cycle
          ROTATE: begin
            if (y >= 0) begin
              x <= x + y_step;
              y <= y - x_step;
              z <= z + 18'(table_value);
            end else begin
              x <= x - y_step;
              y <= y + x_step;
              z <= z - 18'(table_value);
            end
            iteration <= iteration + 4'd1;
            if (iteration == 4'd15) begin
              step <= IDLE;
              done <= 1'b1;
            end
          end

          default: step <= IDLE;
        endcase
      end
    end
  end

  // Take the angle modulo one turn, held until the next start
  assign angle = z[15:0];

endmodule
