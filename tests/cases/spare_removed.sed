# spare00_xor2 taken out with its connections
/^    - spare00_xor2 /d
s/ ( spare00_xor2 [A-Z0-9]* )//g
