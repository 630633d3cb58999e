// One bank of the history: macro, its input registers, SECDED encode and decode.
module hb_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,            // the macro reads at the next edge
  input  logic [10:0] read_row,
  input  logic        write,           // the macro writes at the next edge
  input  logic [10:0] write_row,
  input  logic        load,            // the write register takes a word
  input  logic [31:0] load_data,
  input  logic        load_poison,
  input  logic        inject,          // this load is the armed injection
  input  logic [31:0] inject_data,
  input  logic [6:0]  inject_check,
  output logic [31:0] read_data,       // corrected word, an edge after the macro read it
  output logic        read_poison,     // that word is uncorrectable
  output logic        corrected,       // counted once per word read
  output logic        uncorrectable,
  output logic        injected         // the write register holds the injected word
);

  logic        enable_q;
  logic        write_q;
  logic [10:0] address_q;
  logic [31:0] write_data_q;
  logic        write_poison_q;
  logic        inject_q;
  logic        read_q;           // rd_out holds a word read at the last edge
  logic [38:0] encoded;
  logic [38:0] raw;
  logic [31:0] decoded;
  logic        decode_corrected;
  logic        decode_uncorrectable;

  // MACRO CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q <= write;
      read_q <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write ? write_row : read_row;
  end

  // Reads and writes take alternate edges, so a bank never sees both
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && write));
    end
  end

  // WRITE PATH
  // The word is encoded between the register and the macro, where the path
  // has most of a cycle. The injection masks go on after encoding and after
  // any poison marking, and stay still until the injected word is stored.
  always_ff @(posedge clk) begin
    if (load) begin
      write_data_q <= load_data;
      write_poison_q <= load_poison;
      inject_q <= inject;
    end
  end

  assign injected = inject_q;

  hb_secded_enc u_enc (
    .data   (write_data_q),
    .poison (write_poison_q),
    .word   (encoded)
  );

  hb_sram u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (encoded ^ ({inject_check, inject_data} & {39{inject_q}})),
    .read_data  (raw)
  );

  // READ PATH
  // The corrected word is registered here, next to the macro, because the
  // decode, the rotation and the merge together do not fit in one cycle
  // with the wire from the macro row to the staging register.
  hb_secded_dec u_dec (
    .word          (raw),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  always_ff @(posedge clk) begin
    read_data <= decoded;
    read_poison <= decode_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= read_q & decode_corrected;
      uncorrectable <= read_q & decode_uncorrectable;
    end
  end

endmodule
