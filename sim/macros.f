-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim/macros/fakeram_256x128.v
sim/macros/fakeram_256x64.v
sim/macros/fakeram7_128x64.v
sim/macros/fakeram7_256x32.v
sim/macros/fakeregfile_64x64.v
