2ffb6f7bd1498740e971d8c98eb05c3fcf2d8a0327173cc1b61d87c2f1872cf0  build/flow/final/narthex_seq.def
