2270090ad9739a210b05ca6c999876ff6335ca2d696612edd8e59dbf2713a909  build/flow/final/narthex_seq.def
