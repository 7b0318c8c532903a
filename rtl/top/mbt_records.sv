// Beam state and inertial records
module mbt_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        test_enable,
  input  logic        record_write,
  input  logic [7:0]  record_addr,
  input  logic [47:0] beam_record,
  input  logic [47:0] inertial_record,
  input  logic        mem_req,
  input  logic        mem_sel,
  input  logic [7:0]  mem_addr,
  output logic        mem_ack,
  output logic [47:0] mem_rdata,
  input  logic        top_bist_req,
  output logic        top_bist_idle,
  input  logic        beam_bist_en,
  input  logic        beam_bist_men,
  input  logic        beam_bist_wen,
  input  logic        beam_bist_ren,
  input  logic [7:0]  beam_bist_addr,
  input  logic [47:0] beam_bist_din,
  output logic [47:0] beam_dout,
  input  logic        inertial_bist_en,
  input  logic        inertial_bist_men,
  input  logic        inertial_bist_wen,
  input  logic        inertial_bist_ren,
  input  logic [7:0]  inertial_bist_addr,
  input  logic [47:0] inertial_bist_din,
  output logic [47:0] inertial_dout
);

  logic        write_now;
  logic        read_pending;
  logic        read_sel;
  logic [7:0]  read_addr;
  logic        read_now;
  logic        beam_men;
  logic        beam_wen;
  logic        beam_ren;
  logic [7:0]  beam_addr;
  logic [47:0] beam_din;
  logic        inertial_men;
  logic        inertial_wen;
  logic        inertial_ren;
  logic [7:0]  inertial_addr;
  logic [47:0] inertial_din;
  logic        beam_read_data;
  logic        inertial_read_data;
  logic        beam_capture_clk;
  logic        inertial_capture_clk;
  logic [47:0] beam_sram_dout;
  logic [47:0] inertial_sram_dout;
  logic        ack_sel;
  logic        ack_refused;

  // Hold a firmware read until the port is free
  assign write_now = record_write && !top_bist_req;
  assign read_now = read_pending && !write_now && !top_bist_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (mem_req && !top_bist_req) begin
      read_pending <= 1'b1;
    end else if (read_now || top_bist_req) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_req) begin
      read_sel <= mem_sel;
      read_addr <= mem_addr;
    end
  end

  // Drive the SRAM inputs from registers, record writes first
  // The enables reset only on a clock edge, so that neither macro sees them change between edges when rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beam_men <= 1'b0;
      beam_wen <= 1'b0;
      beam_ren <= 1'b0;
      inertial_men <= 1'b0;
      inertial_wen <= 1'b0;
      inertial_ren <= 1'b0;
    end else begin
      beam_men <= write_now || (read_now && !read_sel);
      beam_wen <= write_now;
      beam_ren <= !write_now && read_now && !read_sel;
      inertial_men <= write_now || (read_now && read_sel);
      inertial_wen <= write_now;
      inertial_ren <= !write_now && read_now && read_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      beam_addr <= record_addr;
      inertial_addr <= record_addr;
      beam_din <= beam_record;
      inertial_din <= inertial_record;
    end else if (read_now) begin
      beam_addr <= read_addr;
      inertial_addr <= read_addr;
    end
  end

  // Beam state SRAM
  mbt_sram_256x48 u_beam_state (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (beam_men),
    .wen       (beam_wen),
    .ren       (beam_ren),
    .addr      (beam_addr),
    .din       (beam_din),
    .dout      (beam_sram_dout),
    .bist_en   (beam_bist_en),
    .bist_men  (beam_bist_men),
    .bist_wen  (beam_bist_wen),
    .bist_ren  (beam_bist_ren),
    .bist_addr (beam_bist_addr),
    .bist_din  (beam_bist_din)
  );

  // Inertial SRAM
  mbt_sram_256x48 u_inertial (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (inertial_men),
    .wen       (inertial_wen),
    .ren       (inertial_ren),
    .addr      (inertial_addr),
    .din       (inertial_din),
    .dout      (inertial_sram_dout),
    .bist_en   (inertial_bist_en),
    .bist_men  (inertial_bist_men),
    .bist_wen  (inertial_bist_wen),
    .bist_ren  (inertial_bist_ren),
    .bist_addr (inertial_bist_addr),
    .bist_din  (inertial_bist_din)
  );

  // Mark the cycle after each read edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_read_data <= 1'b0;
      inertial_read_data <= 1'b0;
    end else begin
      beam_read_data <= beam_ren;
      inertial_read_data <= inertial_ren;
    end
  end

  // Capture read data at the SRAM pins
  // The clock gates keep the read registers free of any logic in front of their inputs. They stay open
  // during BIST, whose engines compare these registers two cycles after each read.
  mbt_clock_gate u_beam_capture_gate (
    .clk         (clk),
    .enable      (beam_read_data || beam_bist_en),
    .test_enable (test_enable),
    .gated_clk   (beam_capture_clk)
  );

  mbt_clock_gate u_inertial_capture_gate (
    .clk         (clk),
    .enable      (inertial_read_data || inertial_bist_en),
    .test_enable (test_enable),
    .gated_clk   (inertial_capture_clk)
  );

  always_ff @(posedge beam_capture_clk) begin
    beam_dout <= beam_sram_dout;
  end

  always_ff @(posedge inertial_capture_clk) begin
    inertial_dout <= inertial_sram_dout;
  end

  // Answer the read, or refuse it while BIST owns the SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ack <= 1'b0;
      ack_sel <= 1'b0;
      ack_refused <= 1'b0;
    end else begin
      mem_ack <= beam_read_data || inertial_read_data || (top_bist_req && (mem_req || read_pending));
      ack_sel <= inertial_read_data;
      ack_refused <= !(beam_read_data || inertial_read_data);
    end
  end

  assign mem_rdata = ack_refused ? '0 : (ack_sel ? inertial_dout : beam_dout);

  // Hand the SRAMs to BIST once no access is in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_bist_idle <= 1'b0;
    end else begin
      top_bist_idle <= top_bist_req && !beam_men && !inertial_men && !beam_read_data && !inertial_read_data;
    end
  end

endmodule
