# deliberate test fault: the pin order is missing from the views; a case without commands takes its view away
# view: pin_order.txt
# expect: ^views: FAIL pin_order.txt is missing$
