# SRAM power at one access a cycle of 998 ps (W): the specification's energy per access
set sram_power {fakeram7_256x32 1.5624e-3 fakeram_256x64 2.0832e-3 fakeram7_64x256 3.1247e-3}
