# Exit status of the equivalence tool when a proof ends with no answer
NO_ANSWER_STATUS := 2
