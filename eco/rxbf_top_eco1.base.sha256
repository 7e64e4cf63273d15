# SHA-256 of the top's final DEF in release 1.3, the start of ECO 1
b0e2f3d6aadbcd5c60e0f9b6d0584a388d6975c9241635d44bb1dfffb53842ad  build/rxbf_top/def/7_eco.def
