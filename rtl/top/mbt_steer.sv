// Pointing cell and steering batches
module mbt_steer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  cell_shift,
  input  logic [15:0] settle,
  input  logic        update,
  input  logic [31:0] theta_az,
  input  logic [31:0] theta_el,
  input  logic        flush,
  input  logic        release_batch,
  output logic        pending,
  output logic [5:0]  pending_cell,
  output logic        pending_new,
  output logic        busy,
  output logic        blank,
  output logic        replaced,
  output logic [31:0] steer_cmd,
  output logic        steer_valid,
  input  logic        steer_ready
);

  logic               shift_valid;
  logic signed [31:0] shifted_az;
  logic signed [31:0] shifted_el;
  logic [10:0]        code_az;
  logic [10:0]        code_el;
  logic [4:0]         shift_minus_one;
  logic [2:0]         index_az;
  logic [2:0]         index_el;
  logic [10:0]        pending_az;
  logic [10:0]        pending_el;
  logic               send;
  logic [5:0]         batch_cell;
  logic [10:0]        batch_az;
  logic [10:0]        batch_el;
  logic [3:0]         subarray;
  logic               accept;
  logic [17:0]        settle_count;

  // Shift the angles by CELL_SHIFT - 1
  // (x + 2^(s-1)) >>> s equals ((x >>> (s-1)) + 1) >>> 1, which needs only an increment after the shift.
  assign shift_minus_one = cell_shift - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      shifted_az <= signed'(theta_az) >>> shift_minus_one;
      shifted_el <= signed'(theta_el) >>> shift_minus_one;
      code_az <= phase_code(theta_az[31:12]);
      code_el <= phase_code(theta_el[31:12]);
    end
  end

  // Round and clamp the cell indices
  assign index_az = cell_index(shifted_az);
  assign index_el = cell_index(shifted_el);

  // Hold the pending pointing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_new <= 1'b0;
      replaced <= 1'b0;
      pending_cell <= '0;
      pending_az <= '0;
      pending_el <= '0;
    end else begin
      pending_new <= shift_valid && !flush;
      replaced <= shift_valid && !flush && pending && !release_batch;
      if (flush) begin
        pending <= 1'b0;
      end else if (shift_valid) begin
        pending <= 1'b1;
        pending_cell <= {~index_el[2], index_el[1:0], ~index_az[2], index_az[1:0]};
        pending_az <= code_az;
        pending_el <= code_el;
      end else if (release_batch) begin
        pending <= 1'b0;
      end
    end
  end

  // Release the batch with the swapping dwell start
  // busy rises with the start itself, the first command one cycle later, when the partitions see the start.
  assign accept = steer_valid && steer_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      send <= 1'b0;
      steer_valid <= 1'b0;
      subarray <= '0;
      settle_count <= '0;
    end else begin
      send <= release_batch;
      if (release_batch) begin
        busy <= 1'b1;
        settle_count <= '0;
      end else if (send) begin
        steer_valid <= 1'b1;
        subarray <= '0;
      end else if (accept) begin
        subarray <= subarray + 4'd1;
        if (subarray == 4'd15) begin
          steer_valid <= 1'b0;
          busy <= 1'b0;
          settle_count <= {settle, 2'b00};
        end
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 18'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_batch) begin
      batch_cell <= pending_cell;
      batch_az <= pending_az;
      batch_el <= pending_el;
    end
  end

  assign steer_cmd = {subarray, batch_cell, batch_az, batch_el};

  // Blank the lanes until the settling time has passed
  assign blank = busy || settle_count != '0;

  function automatic logic [10:0] phase_code(input logic [19:0] angle);
    if (angle[19:10] == {10{angle[10]}}) begin
      return angle[10:0];
    end else if (angle[19]) begin
      return 11'h400;
    end else begin
      return 11'h3FF;
    end
  endfunction

  function automatic logic [2:0] cell_index(input logic signed [31:0] shifted);
    logic signed [32:0] rounded;
    rounded = (33'(shifted) + 33'sd1) >>> 1;
    if (rounded[32:2] == {31{rounded[2]}}) begin
      return rounded[2:0];
    end else if (rounded[32]) begin
      return 3'b100;
    end else begin
      return 3'b011;
    end
  endfunction

endmodule
