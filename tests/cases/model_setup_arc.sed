/pin("ing_data\[5\]")/,/^    pin(/{
  /timing_type : setup_rising/,/^      }/{
    /^ *\(values(\)\?"/s/-\?[0-9][0-9.]*/-400/g
  }
}
