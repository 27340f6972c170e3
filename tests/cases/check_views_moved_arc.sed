# ----------------------------------------------------------------------------
# check_views_moved_arc.sed
# Liberty view with epoch_in's setup arc on rx_clk
# ----------------------------------------------------------------------------
/^    pin("epoch_in") {$/,/^    }$/{
  /related_pin : "tx_clk";/{
    N
    s/related_pin : "tx_clk";\(\n *timing_type : setup_rising;\)/related_pin : "rx_clk";\1/
  }
}
