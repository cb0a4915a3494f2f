# Written for make check-macro-antenna-fault: a block abstract in the form
# that the lane's abstract had before, one input pin given the gate area
# summed over its net and a diode's diffusion area, one output pin a driver's
# diffusion area, and one input pin no area. The check must fail on all three.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO fault_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN in_summed
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.3735 ;
    ANTENNADIFFAREA 0.4347 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 1.0 19.5 1.14 20.0 ;
    END
  END in_summed
  PIN in_bare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 3.0 19.5 3.14 20.0 ;
    END
  END in_bare
  PIN in_placeholder
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.06 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 5.0 19.5 5.14 20.0 ;
    END
  END in_placeholder
  PIN out_driven
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.8910 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 7.0 19.5 7.14 20.0 ;
    END
  END out_driven
END fault_block
END LIBRARY
