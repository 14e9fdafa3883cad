// Two-port 512x32 SRAM model

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    sram_model_array #(
        .WIDTH(32),
        .PORTS(2)
    ) u_array (
        .clock       ({B_CLK, A_CLK}),
        .men         ({B_MEN, A_MEN}),
        .wen         ({B_WEN, A_WEN}),
        .ren         ({B_REN, A_REN}),
        .address     ({B_ADDR, A_ADDR}),
        .data        ({B_DIN, A_DIN}),
        .mask        ({B_BM, A_BM}),
        .bist_clock  ({B_BIST_CLK, A_BIST_CLK}),
        .bist_enable ({B_BIST_EN, A_BIST_EN}),
        .bist_men    ({B_BIST_MEN, A_BIST_MEN}),
        .bist_wen    ({B_BIST_WEN, A_BIST_WEN}),
        .bist_ren    ({B_BIST_REN, A_BIST_REN}),
        .bist_address({B_BIST_ADDR, A_BIST_ADDR}),
        .bist_data   ({B_BIST_DIN, A_BIST_DIN}),
        .bist_mask   ({B_BIST_BM, A_BIST_BM}),
        .read_data   ({B_DOUT, A_DOUT})
    );

endmodule
