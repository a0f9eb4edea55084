ff6f30d557e20cf4548a1bb010df2bbe990865f3bf7469b861df56e605e1353b  build/flow/final/narthex_seq.def
