# Symmetric saturation of the rank-1 update. Bit 0 of each update adder's
# result register takes D0 | (D == 0x8000), so that -32768 becomes -32767.
# dK is the net on pin D of result bit K. Gates name their input pins.

registers {^(u_mac_array/g_lane\[\d+\]\.u_lane/u_update_[iq])/result\[(\d+)\]\$_DFF_P_$} D d

gate zero_low  nor4 {A d1  B d2  C d3  D d4}
gate zero_mid  nor4 {A d5  B d6  C d7  D d8}
gate zero_high nor4 {A d9  B d10 C d11 D d12}
gate zero_top  nor2 {A d13 B d14}
gate zero      and4 {A zero_low B zero_mid C zero_high D zero_top}
gate bit0      ao21 {A1 d15 A2 zero B d0}

connect 0 D bit0
