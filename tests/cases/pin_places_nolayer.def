VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + PLACED ( 42 146988 ) N ;
END PINS
