VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS
MACRO bad_block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN phy_a
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT  1.008 0 1.032 0.096 ;
    END
  END phy_a
  PIN phy_b
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT  3.008 0 3.032 0.096 ;
    END
  END phy_b
END bad_block
END LIBRARY
