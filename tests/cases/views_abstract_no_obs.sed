# Abstract without its obstructions on M5

# Drop the M5 layer and its rectangles from the OBS section
/^  OBS$/,/^  END$/{
  /^    LAYER M5 ;$/,/^    LAYER /{
    /^    LAYER M5 ;$/d
    /^ *RECT /d
  }
}
