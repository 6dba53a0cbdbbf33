tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_L.sv
