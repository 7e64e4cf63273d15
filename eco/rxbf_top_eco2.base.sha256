# SHA-256 of the top's final DEF with ECO 1 in release 1.5, the start of ECO 2
d36ae44619fdc209a414577b8fef5ad5583341b150e2cb5facfb0c99211efbe3  build/rxbf_top_eco1/def/8_eco1.def
