# An M5 obstruction in the north-east notch, where the chip places its MAC
/^  OBS$/a\
    LAYER M5 ;\
      RECT 170.000 150.000 180.000 160.000 ;
