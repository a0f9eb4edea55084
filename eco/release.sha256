82d93df2a138488fe835d8b03be834a820deb43c4bdac015570ac075f6699ecb  build/flow/final/narthex_seq.def
