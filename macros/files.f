macros/ICGx8DC_ASAP7_75t_L.sv
macros/fakeregfile_32x46.sv
macros/fakeregfile_128x64.sv
macros/fakeram_256x64.sv
