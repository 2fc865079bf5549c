# Move one spare to the corner of the core
/^    - spare_g1_nand2 /s/( [0-9-]* [0-9-]* )/( 2160 2160 )/
