// Clock gate cell models, written by scripts/icg_models.py from the kit's Liberty files
// Every size and threshold flavour has the function of tb/models/ICGx1_ASAP7_75t_R.v.

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx2p67DC_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx2p67DC_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx3_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx3_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx4DC_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx4DC_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx5_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx5_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx5p33DC_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx5p33DC_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx6p67DC_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx6p67DC_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx8DC_ASAP7_75t_L (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx8DC_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
