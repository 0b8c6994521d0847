module psl_ctrl_executor (
  input  logic clk,
  input  logic rst_n,

  // committed control packets, halfword pointers with a wrap bit
  input  logic [8:0] control_commit,
  output logic [8:0] control_release,

  // upstream control queue, port B
  output logic uc_rd_en,
  output logic [7:0] uc_rd_addr,
  input  logic [15:0] uc_rd_data,

  output logic gpio_cmd_valid,
  output logic [7:0] gpio_cmd_data,

  // I2C master
  output logic i2c_start,
  output logic i2c_read,
  output logic [6:0] i2c_address,
  output logic [7:0] i2c_data,
  input  logic i2c_busy
);

  localparam logic [3:0] CMD_GPIO_WRITE = 4'd1;
  localparam logic [3:0] CMD_I2C_WRITE = 4'd2;
  localparam logic [3:0] CMD_I2C_READ = 4'd3;

  // step 1 to 3 drive halfword reads 0 to 2, whose data arrives in steps 3 to 5
  logic [2:0] step;
  logic [3:0] command;
  logic [7:0] operand;
  logic begin_packet;

  // commands run in order, so a packet waits while the I2C master is busy
  assign begin_packet = step == 3'd0 && control_commit != control_release && !i2c_busy && !i2c_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      command <= '0;
      operand <= '0;
      uc_rd_en <= 1'b0;
      uc_rd_addr <= '0;
      control_release <= '0;
      gpio_cmd_valid <= 1'b0;
      gpio_cmd_data <= '0;
      i2c_start <= 1'b0;
      i2c_read <= 1'b0;
      i2c_address <= '0;
      i2c_data <= '0;
    end else begin
      gpio_cmd_valid <= 1'b0;
      i2c_start <= 1'b0;

      if (begin_packet) begin
        step <= 3'd1;
      end else if (step != 3'd0) begin
        step <= step == 3'd5 ? 3'd0 : step + 3'd1;
      end

      uc_rd_en <= begin_packet || step == 3'd1 || step == 3'd2;
      if (begin_packet) begin
        uc_rd_addr <= control_release[7:0];
      end else if (uc_rd_en) begin
        uc_rd_addr <= uc_rd_addr + 8'd1;
      end

      if (step == 3'd3) begin
        command <= uc_rd_data[3:0];
      end
      if (step == 3'd4) begin
        operand <= uc_rd_data[7:0];
      end

      if (step == 3'd5) begin
        control_release <= control_release + 9'd4;
        gpio_cmd_valid <= command == CMD_GPIO_WRITE;
        gpio_cmd_data <= operand;
        i2c_start <= command == CMD_I2C_WRITE || command == CMD_I2C_READ;
        i2c_read <= command == CMD_I2C_READ;
        i2c_address <= operand[6:0];
        i2c_data <= uc_rd_data[7:0];
      end
    end
  end

endmodule
