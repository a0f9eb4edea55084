aeed84c8e2e2a2fd6990a7c4dca4619d9bd665cda78cc4d9ba7c179544ddb16b  build/flow/final/narthex_seq.def
