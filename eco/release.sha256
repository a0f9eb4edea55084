c2ad9ab20e687a6814870eb9200e28f817892342ecb2b8470de8eea1fc54d421  build/flow/final/narthex_seq.def
