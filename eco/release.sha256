424a1eb32c719279a140f47d5333bbeb124d7b6d42394783cce3c031004e3095  build/flow/final/narthex_seq.def
