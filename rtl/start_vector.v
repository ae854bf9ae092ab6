module start_vector (
    output wire [511:0] value
);

    // exp(-j pi n^2 / 16) x 2^14, rounded half up
    assign value[15:0] = 16'sd16384;
    assign value[31:16] = 16'sd0;
    assign value[47:32] = 16'sd16069;
    assign value[63:48] = -16'sd3196;
    assign value[79:64] = 16'sd11585;
    assign value[95:80] = -16'sd11585;
    assign value[111:96] = -16'sd3196;
    assign value[127:112] = -16'sd16069;
    assign value[143:128] = -16'sd16384;
    assign value[159:144] = 16'sd0;
    assign value[175:160] = 16'sd3196;
    assign value[191:176] = 16'sd16069;
    assign value[207:192] = 16'sd11585;
    assign value[223:208] = -16'sd11585;
    assign value[239:224] = -16'sd16069;
    assign value[255:240] = 16'sd3196;
    assign value[271:256] = 16'sd16384;
    assign value[287:272] = 16'sd0;
    assign value[303:288] = -16'sd16069;
    assign value[319:304] = 16'sd3196;
    assign value[335:320] = 16'sd11585;
    assign value[351:336] = -16'sd11585;
    assign value[367:352] = 16'sd3196;
    assign value[383:368] = 16'sd16069;
    assign value[399:384] = -16'sd16384;
    assign value[415:400] = 16'sd0;
    assign value[431:416] = -16'sd3196;
    assign value[447:432] = -16'sd16069;
    assign value[463:448] = 16'sd11585;
    assign value[479:464] = -16'sd11585;
    assign value[495:480] = 16'sd16069;
    assign value[511:496] = -16'sd3196;

endmodule
