s/^\(    - g_bank\\\[1\\\]\.u_bank\.u_sram\.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
/^    - req0_valid + NET/,/;/s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 100000 /
