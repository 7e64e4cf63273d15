# SHA-256 of the top's final DEF with ECO 1 in release 1.8 (with the TopMetal2 mend), the start of ECO 2
8a780f81d5caca8c00827c1bd63a19640025bfa88d67a6c7c667d37ca8bb5846  build/rxbf_top_eco1/def/8_eco1.def
