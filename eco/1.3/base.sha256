439eb7f8079d32141d22bb40119a245ede7b5fc91e4e400c960f7d3eb01aa5c3  build/compact/final/mlb.def
8058aa75a793e405efdd62807db0950b55a8d38d154dee97cd56c1c3446d01e6  build/compact/final/mlb.v
