# SHA-256 of the top's final DEF with ECO 2 in release 1.8 (with the TopMetal2 mend), the start of ECO 3
581c24759061380a816abd059963805d231a1b20ccf0c50700d2d8a780cd8305  build/rxbf_top_eco2/def/8_eco2.def
