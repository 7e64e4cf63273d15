# SHA-256 of the top's final DEF with ECO 2 in release 1.6, the start of ECO 3
d966ed37ccd4bed8b844821fa4ddb38a735fcff0f23c0c69ee07457700eb19bf  build/rxbf_top_eco2/def/8_eco2.def
