// Single-port 512x64 SRAM model

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    sram_model_array #(
        .WIDTH(64),
        .PORTS(1)
    ) u_array (
        .clock       (A_CLK),
        .men         (A_MEN),
        .wen         (A_WEN),
        .ren         (A_REN),
        .address     (A_ADDR),
        .data        (A_DIN),
        .mask        (A_BM),
        .bist_clock  (A_BIST_CLK),
        .bist_enable (A_BIST_EN),
        .bist_men    (A_BIST_MEN),
        .bist_wen    (A_BIST_WEN),
        .bist_ren    (A_BIST_REN),
        .bist_address(A_BIST_ADDR),
        .bist_data   (A_BIST_DIN),
        .bist_mask   (A_BIST_BM),
        .read_data   (A_DOUT)
    );

endmodule
