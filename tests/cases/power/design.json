{
 "top": "atu_top",
 "files": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8889
  }
 ],
 "bench": {
  "top": "power_tb",
  "files": [
   "tests/cases/power/power_tb.sv"
  ]
 }
}
