VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bcjr_engine
  FOREIGN bcjr_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 137.592 BY 105.84 ;
  PIN bnd_alpha_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.28 0.084 53.304 ;
    END
  END bnd_alpha_in[0]
  PIN bnd_alpha_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.084 54.264 ;
    END
  END bnd_alpha_in[10]
  PIN bnd_alpha_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.336 0.084 54.36 ;
    END
  END bnd_alpha_in[11]
  PIN bnd_alpha_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.376 0.084 53.4 ;
    END
  END bnd_alpha_in[1]
  PIN bnd_alpha_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.472 0.084 53.496 ;
    END
  END bnd_alpha_in[2]
  PIN bnd_alpha_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.568 0.084 53.592 ;
    END
  END bnd_alpha_in[3]
  PIN bnd_alpha_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.664 0.084 53.688 ;
    END
  END bnd_alpha_in[4]
  PIN bnd_alpha_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.76 0.084 53.784 ;
    END
  END bnd_alpha_in[5]
  PIN bnd_alpha_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END bnd_alpha_in[6]
  PIN bnd_alpha_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.952 0.084 53.976 ;
    END
  END bnd_alpha_in[7]
  PIN bnd_alpha_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.048 0.084 54.072 ;
    END
  END bnd_alpha_in[8]
  PIN bnd_alpha_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.084 54.168 ;
    END
  END bnd_alpha_in[9]
  PIN bnd_alpha_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.432 0.084 54.456 ;
    END
  END bnd_alpha_in_valid
  PIN bnd_alpha_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 52.992 137.592 53.016 ;
    END
  END bnd_alpha_out[0]
  PIN bnd_alpha_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.952 137.592 53.976 ;
    END
  END bnd_alpha_out[10]
  PIN bnd_alpha_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 54.048 137.592 54.072 ;
    END
  END bnd_alpha_out[11]
  PIN bnd_alpha_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.088 137.592 53.112 ;
    END
  END bnd_alpha_out[1]
  PIN bnd_alpha_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.184 137.592 53.208 ;
    END
  END bnd_alpha_out[2]
  PIN bnd_alpha_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.28 137.592 53.304 ;
    END
  END bnd_alpha_out[3]
  PIN bnd_alpha_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.376 137.592 53.4 ;
    END
  END bnd_alpha_out[4]
  PIN bnd_alpha_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.472 137.592 53.496 ;
    END
  END bnd_alpha_out[5]
  PIN bnd_alpha_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.568 137.592 53.592 ;
    END
  END bnd_alpha_out[6]
  PIN bnd_alpha_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.664 137.592 53.688 ;
    END
  END bnd_alpha_out[7]
  PIN bnd_alpha_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.76 137.592 53.784 ;
    END
  END bnd_alpha_out[8]
  PIN bnd_alpha_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 53.856 137.592 53.88 ;
    END
  END bnd_alpha_out[9]
  PIN bnd_alpha_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 54.144 137.592 54.168 ;
    END
  END bnd_alpha_out_valid
  PIN bnd_beta_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.016 137.592 62.04 ;
    END
  END bnd_beta_in[0]
  PIN bnd_beta_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.976 137.592 63 ;
    END
  END bnd_beta_in[10]
  PIN bnd_beta_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 63.072 137.592 63.096 ;
    END
  END bnd_beta_in[11]
  PIN bnd_beta_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.112 137.592 62.136 ;
    END
  END bnd_beta_in[1]
  PIN bnd_beta_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.208 137.592 62.232 ;
    END
  END bnd_beta_in[2]
  PIN bnd_beta_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.304 137.592 62.328 ;
    END
  END bnd_beta_in[3]
  PIN bnd_beta_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.4 137.592 62.424 ;
    END
  END bnd_beta_in[4]
  PIN bnd_beta_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.496 137.592 62.52 ;
    END
  END bnd_beta_in[5]
  PIN bnd_beta_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.592 137.592 62.616 ;
    END
  END bnd_beta_in[6]
  PIN bnd_beta_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.688 137.592 62.712 ;
    END
  END bnd_beta_in[7]
  PIN bnd_beta_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.784 137.592 62.808 ;
    END
  END bnd_beta_in[8]
  PIN bnd_beta_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 62.88 137.592 62.904 ;
    END
  END bnd_beta_in[9]
  PIN bnd_beta_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  137.508 63.168 137.592 63.192 ;
    END
  END bnd_beta_in_valid
  PIN bnd_beta_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.084 62.328 ;
    END
  END bnd_beta_out[0]
  PIN bnd_beta_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.264 0.084 63.288 ;
    END
  END bnd_beta_out[10]
  PIN bnd_beta_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.36 0.084 63.384 ;
    END
  END bnd_beta_out[11]
  PIN bnd_beta_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.4 0.084 62.424 ;
    END
  END bnd_beta_out[1]
  PIN bnd_beta_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.496 0.084 62.52 ;
    END
  END bnd_beta_out[2]
  PIN bnd_beta_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.592 0.084 62.616 ;
    END
  END bnd_beta_out[3]
  PIN bnd_beta_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.688 0.084 62.712 ;
    END
  END bnd_beta_out[4]
  PIN bnd_beta_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.784 0.084 62.808 ;
    END
  END bnd_beta_out[5]
  PIN bnd_beta_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.88 0.084 62.904 ;
    END
  END bnd_beta_out[6]
  PIN bnd_beta_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.976 0.084 63 ;
    END
  END bnd_beta_out[7]
  PIN bnd_beta_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.072 0.084 63.096 ;
    END
  END bnd_beta_out[8]
  PIN bnd_beta_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.168 0.084 63.192 ;
    END
  END bnd_beta_out[9]
  PIN bnd_beta_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.456 0.084 63.48 ;
    END
  END bnd_beta_out_valid
  PIN cfg_bm_shift[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.168 0.084 75.192 ;
    END
  END cfg_bm_shift[0]
  PIN cfg_bm_shift[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.264 0.084 75.288 ;
    END
  END cfg_bm_shift[1]
  PIN cfg_bm_shift[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.36 0.084 75.384 ;
    END
  END cfg_bm_shift[2]
  PIN cfg_bm_shift[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.456 0.084 75.48 ;
    END
  END cfg_bm_shift[3]
  PIN cfg_bnd_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.552 0.084 75.576 ;
    END
  END cfg_bnd_enable
  PIN cfg_isi[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.648 0.084 75.672 ;
    END
  END cfg_isi[0]
  PIN cfg_isi[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.608 0.084 76.632 ;
    END
  END cfg_isi[10]
  PIN cfg_isi[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.704 0.084 76.728 ;
    END
  END cfg_isi[11]
  PIN cfg_isi[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.8 0.084 76.824 ;
    END
  END cfg_isi[12]
  PIN cfg_isi[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.896 0.084 76.92 ;
    END
  END cfg_isi[13]
  PIN cfg_isi[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.992 0.084 77.016 ;
    END
  END cfg_isi[14]
  PIN cfg_isi[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.088 0.084 77.112 ;
    END
  END cfg_isi[15]
  PIN cfg_isi[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.184 0.084 77.208 ;
    END
  END cfg_isi[16]
  PIN cfg_isi[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.28 0.084 77.304 ;
    END
  END cfg_isi[17]
  PIN cfg_isi[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.376 0.084 77.4 ;
    END
  END cfg_isi[18]
  PIN cfg_isi[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.084 77.496 ;
    END
  END cfg_isi[19]
  PIN cfg_isi[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.744 0.084 75.768 ;
    END
  END cfg_isi[1]
  PIN cfg_isi[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.568 0.084 77.592 ;
    END
  END cfg_isi[20]
  PIN cfg_isi[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.664 0.084 77.688 ;
    END
  END cfg_isi[21]
  PIN cfg_isi[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.76 0.084 77.784 ;
    END
  END cfg_isi[22]
  PIN cfg_isi[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.856 0.084 77.88 ;
    END
  END cfg_isi[23]
  PIN cfg_isi[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.952 0.084 77.976 ;
    END
  END cfg_isi[24]
  PIN cfg_isi[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.048 0.084 78.072 ;
    END
  END cfg_isi[25]
  PIN cfg_isi[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.144 0.084 78.168 ;
    END
  END cfg_isi[26]
  PIN cfg_isi[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.24 0.084 78.264 ;
    END
  END cfg_isi[27]
  PIN cfg_isi[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.336 0.084 78.36 ;
    END
  END cfg_isi[28]
  PIN cfg_isi[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.432 0.084 78.456 ;
    END
  END cfg_isi[29]
  PIN cfg_isi[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.84 0.084 75.864 ;
    END
  END cfg_isi[2]
  PIN cfg_isi[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.528 0.084 78.552 ;
    END
  END cfg_isi[30]
  PIN cfg_isi[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.624 0.084 78.648 ;
    END
  END cfg_isi[31]
  PIN cfg_isi[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.72 0.084 78.744 ;
    END
  END cfg_isi[32]
  PIN cfg_isi[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.816 0.084 78.84 ;
    END
  END cfg_isi[33]
  PIN cfg_isi[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.912 0.084 78.936 ;
    END
  END cfg_isi[34]
  PIN cfg_isi[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.008 0.084 79.032 ;
    END
  END cfg_isi[35]
  PIN cfg_isi[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.104 0.084 79.128 ;
    END
  END cfg_isi[36]
  PIN cfg_isi[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.2 0.084 79.224 ;
    END
  END cfg_isi[37]
  PIN cfg_isi[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.296 0.084 79.32 ;
    END
  END cfg_isi[38]
  PIN cfg_isi[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.392 0.084 79.416 ;
    END
  END cfg_isi[39]
  PIN cfg_isi[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.936 0.084 75.96 ;
    END
  END cfg_isi[3]
  PIN cfg_isi[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.032 0.084 76.056 ;
    END
  END cfg_isi[4]
  PIN cfg_isi[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.128 0.084 76.152 ;
    END
  END cfg_isi[5]
  PIN cfg_isi[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.224 0.084 76.248 ;
    END
  END cfg_isi[6]
  PIN cfg_isi[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.32 0.084 76.344 ;
    END
  END cfg_isi[7]
  PIN cfg_isi[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.416 0.084 76.44 ;
    END
  END cfg_isi[8]
  PIN cfg_isi[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.512 0.084 76.536 ;
    END
  END cfg_isi[9]
  PIN cfg_rail_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.488 0.084 79.512 ;
    END
  END cfg_rail_end
  PIN cfg_rail_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.584 0.084 79.608 ;
    END
  END cfg_rail_start
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.552 0.084 63.576 ;
    END
  END clk_core
  PIN ctl_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.648 0.084 63.672 ;
    END
  END ctl_busy
  PIN ctl_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.084 63.768 ;
    END
  END ctl_first
  PIN ctl_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.084 63.864 ;
    END
  END ctl_start
  PIN ctl_step
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.936 0.084 63.96 ;
    END
  END ctl_step
  PIN ext_llr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.88 0 122.904 0.084 ;
    END
  END ext_llr[0]
  PIN ext_llr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.976 0 123 0.084 ;
    END
  END ext_llr[1]
  PIN ext_llr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 0 123.096 0.084 ;
    END
  END ext_llr[2]
  PIN ext_llr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.168 0 123.192 0.084 ;
    END
  END ext_llr[3]
  PIN ext_llr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.264 0 123.288 0.084 ;
    END
  END ext_llr[4]
  PIN ext_llr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.36 0 123.384 0.084 ;
    END
  END ext_llr[5]
  PIN ext_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.456 0 123.48 0.084 ;
    END
  END ext_valid
  PIN mbist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.792 0.084 93.816 ;
    END
  END mbist_done
  PIN mbist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.888 0.084 93.912 ;
    END
  END mbist_fail
  PIN mbist_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.984 0.084 94.008 ;
    END
  END mbist_mode
  PIN pri_llr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.824 0 13.848 0.084 ;
    END
  END pri_llr[0]
  PIN pri_llr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 0 13.944 0.084 ;
    END
  END pri_llr[1]
  PIN pri_llr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.016 0 14.04 0.084 ;
    END
  END pri_llr[2]
  PIN pri_llr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.112 0 14.136 0.084 ;
    END
  END pri_llr[3]
  PIN pri_llr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.208 0 14.232 0.084 ;
    END
  END pri_llr[4]
  PIN pri_llr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.304 0 14.328 0.084 ;
    END
  END pri_llr[5]
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.032 0.084 64.056 ;
    END
  END rst_core_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.08 0.084 94.104 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.176 0.084 94.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.272 0.084 94.296 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.368 0.084 94.392 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.464 0.084 94.488 ;
    END
  END scan_in[3]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.56 0.084 94.584 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.656 0.084 94.68 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.752 0.084 94.776 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.848 0.084 94.872 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.944 0.084 94.968 ;
    END
  END scan_out[3]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.848 0.084 46.872 ;
    END
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.944 0.084 46.968 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.04 0.084 47.064 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.136 0.084 47.16 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.232 0.084 47.256 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.328 0.084 47.352 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.424 0.084 47.448 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.084 47.544 ;
    END
  END smp_data[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  136.272 1.068 136.488 104.772 ;
        RECT  130.872 1.068 131.088 104.772 ;
        RECT  125.472 1.068 125.688 104.772 ;
        RECT  120.072 1.068 120.288 104.772 ;
        RECT  114.672 1.068 114.888 104.772 ;
        RECT  109.272 1.068 109.488 104.772 ;
        RECT  103.872 1.068 104.088 104.772 ;
        RECT  98.472 1.068 98.688 104.772 ;
        RECT  93.072 1.068 93.288 104.772 ;
        RECT  87.672 1.068 87.888 104.772 ;
        RECT  82.272 1.068 82.488 104.772 ;
        RECT  76.872 1.068 77.088 104.772 ;
        RECT  71.472 1.068 71.688 104.772 ;
        RECT  66.072 1.068 66.288 104.772 ;
        RECT  60.672 1.068 60.888 104.772 ;
        RECT  55.272 1.068 55.488 104.772 ;
        RECT  49.872 1.068 50.088 104.772 ;
        RECT  44.472 1.068 44.688 104.772 ;
        RECT  39.072 1.068 39.288 104.772 ;
        RECT  33.672 1.068 33.888 104.772 ;
        RECT  28.272 1.068 28.488 104.772 ;
        RECT  22.872 1.068 23.088 104.772 ;
        RECT  17.472 1.068 17.688 104.772 ;
        RECT  12.072 1.068 12.288 104.772 ;
        RECT  6.672 1.068 6.888 104.772 ;
        RECT  1.272 1.068 1.488 104.772 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  131.16 1.071 131.376 104.769 ;
        RECT  125.76 1.071 125.976 104.769 ;
        RECT  120.36 1.071 120.576 104.769 ;
        RECT  114.96 1.071 115.176 104.769 ;
        RECT  109.56 1.071 109.776 104.769 ;
        RECT  104.16 1.071 104.376 104.769 ;
        RECT  98.76 1.071 98.976 104.769 ;
        RECT  93.36 1.071 93.576 104.769 ;
        RECT  87.96 1.071 88.176 104.769 ;
        RECT  82.56 1.071 82.776 104.769 ;
        RECT  77.16 1.071 77.376 104.769 ;
        RECT  71.76 1.071 71.976 104.769 ;
        RECT  66.36 1.071 66.576 104.769 ;
        RECT  60.96 1.071 61.176 104.769 ;
        RECT  55.56 1.071 55.776 104.769 ;
        RECT  50.16 1.071 50.376 104.769 ;
        RECT  44.76 1.071 44.976 104.769 ;
        RECT  39.36 1.071 39.576 104.769 ;
        RECT  33.96 1.071 34.176 104.769 ;
        RECT  28.56 1.071 28.776 104.769 ;
        RECT  23.16 1.071 23.376 104.769 ;
        RECT  17.76 1.071 17.976 104.769 ;
        RECT  12.36 1.071 12.576 104.769 ;
        RECT  6.96 1.071 7.176 104.769 ;
        RECT  1.56 1.071 1.776 104.769 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 137.592 105.431 ;
    LAYER LVTP ;
     RECT  0 0 137.592 105.431 ;
    LAYER RVTN ;
     RECT  0 0 137.592 105.431 ;
    LAYER RVTP ;
     RECT  0 0 137.592 105.431 ;
    LAYER SLVTN ;
     RECT  0 0 137.592 105.431 ;
    LAYER SLVTP ;
     RECT  0 0 137.592 105.431 ;
    LAYER M1 ;
     RECT  0 0 137.592 105.431 ;
    LAYER M2 ;
     RECT  0 0 137.592 105.431 ;
    LAYER M3 ;
     RECT  0 0 137.592 105.431 ;
    LAYER M4 ;
     RECT  0 0 137.592 105.431 ;
    LAYER M5 ;
     RECT  0 0 137.592 105.431 ;
  END
END bcjr_engine
END LIBRARY
