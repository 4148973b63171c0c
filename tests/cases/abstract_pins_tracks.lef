VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO abstract_pins_tracks
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN on_track
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.6 9.8 1.624 10 ;
    END
  END on_track
  PIN via_landing
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.6 9.8 3.624 10 ;
    END
  END via_landing
  PIN beside
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.6 9.8 5.624 10 ;
    END
  END beside
  PIN jog
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.6 9.8 7.624 10 ;
    END
  END jog
  PIN foreign_jog
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.6 9.8 8.624 10 ;
    END
  END foreign_jog
  PIN merged
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 6.0 0.2 6.032 ;
    END
  END merged
  PIN west
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.0 0.2 4.024 ;
    END
  END west
  PIN line_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 1.0 0.4 1.032 ;
    END
  END line_end
  PIN bridged
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.0 0.3 2.032 ;
    END
  END bridged
  PIN wide_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 3.0 0.3 3.032 ;
    END
  END wide_end
  OBS
    LAYER M5 ;
     RECT  1.6 9.6 1.624 9.815 ;
     RECT  3.6 9.927 3.72 9.981 ;
     RECT  5.6 9.815 5.672 9.826 ;
     RECT  7.6 9.676 7.624 9.8 ;
     RECT  7.576 9.676 7.9 9.748 ;
     RECT  8.6 9.676 8.624 9.8 ;
     RECT  8.576 9.676 8.9 9.748 ;
    LAYER M6 ;
     RECT  0.185 4.0 0.5 4.024 ;
     RECT  0.144 6.0 5.0 6.032 ;
     RECT  0.19 3.95 0.21 4.05 ;
     RECT  0.4 1.0 3.0 1.032 ;
     RECT  0.3 1.936 0.346 2.096 ;
     RECT  0.3 2.936 0.6 3.096 ;
  END
END abstract_pins_tracks
END LIBRARY
