# M5 straps, also the supply pins, with pitch and offset on the 0.144 um
# grid so that they stay on the M5 tracks of both levels
set strap_width 0.12
set strap_spacing 0.168
set strap_pitch 10.8
set strap_offset 5.184
