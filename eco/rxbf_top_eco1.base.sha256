# SHA-256 of the top's final DEF in release 1.8 (release 1.3's with the TopMetal2 mend), the start of ECO 1
00565fd105566f6578b137cbb8e25eae645e764a0e94b292d6cc1b55f421f469  build/rxbf_top/def/8_tm2.def
